Code coverage
=============

The sign-off command measures line and branch coverage of the RTL over every run of the top-level
testbench. At commit 209cbb8 (the RTL of the framer change with the tunnel-frame, context and
clock-stop steps added to ``test=reset_sweep``), ``signoff run signoff/istres_utr.toml --only
lock,design,bench,coverage -j 3 --out build/s_cov`` passed every run and reached the figures below
in 336 s, with the bench taking 320 s, build included, on a machine shared with other runs. The
same check gave the same figures at 7252c91, before the ``core_clk`` rounds (313 s). At 23489f8,
before the framer change, the same check gave 1,619 of 1,630 lines and 677 of 684
branches in 285 s. On the frozen RTL (63b2133) with the bench at 2156796 it gave 1,554 of 1,564
lines and 661 of 669 branches.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Result
     - Bar
   * - Lines
     - 1,626 of 1,637
     - 99.33%
     - 90%
   * - Branches
     - 679 of 686
     - 98.98%
     - 90%

Six points in constant functions or in code that parameters switch off are not counted, and there
is no exclusion. ``make check-function`` runs the same check in CI.

The seven branches that no run reaches are listed below with their line, as the check reported
them at 209cbb8. They are the same seven as at 23489f8, and the new steps reach none of them.
None was excluded. They were not studied further, so whether each is reachable at the ports is
not settled here. Against the list on the
frozen RTL, the two branches of the register block (``irq_clear`` and the ``IRQ_STATUS`` read) are
now reached, and the transmitter's spoil branch is new in it: no run has a flush or tunnel reset
while a proxy is already sending IN data. Whether that branch was reached on the frozen RTL was not
looked up.

.. list-table::
   :header-rows: 1

   * - Place
     - Arm
     - Line
   * - ``ingress_packer.sv:160``
     - if
     - ``end else if (word_done && !free) begin``
   * - ``port_proxy.sv:419``
     - else
     - ``if (data_pid) begin``
   * - ``port_proxy.sv:577``
     - cond_then
     - ``free_slot <= setup_release ? 2'd0 : slot;``
   * - ``slot_table.sv:86``
     - if
     - ``if (release_ep0) begin``
   * - ``tunnel_transmit.sv:225``
     - cond_then
     - ``send_next = step_lags ? new_acked : send_plus_one;``
   * - ``utmi_transmitter.sv:159``
     - if
     - ``if (spoil && in_packet_q) begin``
   * - ``utmi_transmitter.sv:204``
     - else
     - ``end else if (stored_q == 2'd1) begin``
