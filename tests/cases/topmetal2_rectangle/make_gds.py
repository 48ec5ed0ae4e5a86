#!/usr/bin/env python3
"""Writes a small GDS with one TopMetal2 rectangle beside a Metal5 one."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_rectangle")
metal5 = layout.layer(67, 0)
topmetal2 = layout.layer(134, 0)
top.shapes(metal5).insert(kdb.DBox(0.0, 0.0, 20.0, 20.0))
top.shapes(topmetal2).insert(kdb.DBox(0.0, 0.0, 10.0, 60.0))
layout.write(sys.argv[1])
