#!/usr/bin/env python3
"""Copies the hand-off views with six faults, for scripts/check_handoff.py."""
import re
import shutil
import sys
from pathlib import Path

import klayout.db as kdb

views = Path(sys.argv[1]).resolve()
bad = Path(sys.argv[2])
shutil.rmtree(bad, ignore_errors=True)
bad.mkdir(parents=True)

for name in ["istres_utr.v", "istres_utr_func.sdc", "istres_utr_typ_1p20V_25C.lib", "utmi_pin_order.txt",
             "istres_utr_slow_1p08V_125C.spef", "istres_utr_typ_1p20V_25C.spef", "istres_utr_fast_1p32V_m40C.spef"]:
    (bad / name).symlink_to(views / name)


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"break_views: {what} not found")
    return text


# Abstract: ahb_irq dropped, utmi1_tx_valid moved from the south edge to the north
lef = (views / "istres_utr.lef").read_text()
height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", lef).group(1))
lef = replace_once(lef, r"^\s*PIN ahb_irq\n.*?^\s*END ahb_irq\n", "", "LEF pin ahb_irq")
lef = replace_once(lef, r"(PIN utmi1_tx_valid\n.*?RECT\s+([\d.]+)\s+)0\s+([\d.]+)\s+2\s*;",
                   lambda match: f"{match.group(1)}{height - 2:.2f} {match.group(3)} {height:.2f} ;",
                   "LEF pin utmi1_tx_valid")
(bad / "istres_utr.lef").write_text(lef)

# Slow model: the rising setup arc of pcs_rx_data[3] 0.2 ns late
slow = (views / "istres_utr_slow_1p08V_125C.lib").read_text()
slow = replace_once(
    slow, r'(pin\("pcs_rx_data\[3\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([\d.-]+)',
    lambda match: f"{match.group(1)}{float(match.group(2)) + 0.2:.5f}", "setup arc of pcs_rx_data[3]")
(bad / "istres_utr_slow_1p08V_125C.lib").write_text(slow)

# Fast model: the clock-to-output of pcs_tx_data[5] from the slow view, as a
# session with both corners loaded writes it
arc = r'(pin\("pcs_tx_data\[5\]"\).*?timing_type : rising_edge;\s*cell_rise\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)'
slow_values = re.search(arc, slow, re.S).group(2)
fast = (views / "istres_utr_fast_1p32V_m40C.lib").read_text()
fast = replace_once(fast, arc, lambda match: match.group(1) + slow_values, "clock-to-output of pcs_tx_data[5]")
(bad / "istres_utr_fast_1p32V_m40C.lib").write_text(fast)

# Shift constraints: a reference pin that the netlist does not have
shift = (views / "istres_utr_shift.sdc").read_text()
shift = replace_once(shift, r"u_clock_control\.enable_q\[3\]/CLK", "u_clock_control.enable_q[9]/CLK",
                     "reference pin in the shift constraints")
(bad / "istres_utr_shift.sdc").write_text(shift)

# Layout: one TopMetal2 rectangle over the block
layout = kdb.Layout()
layout.read(str(views / "istres_utr.gds"))
top = layout.cell("istres_utr")
top.shapes(layout.layer(134, 0)).insert(kdb.DBox(100.0, 100.0, 110.0, 160.0))
layout.write(str(bad / "istres_utr.gds"))
