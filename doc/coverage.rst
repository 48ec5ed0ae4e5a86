Code coverage
=============

The sign-off command measures line and branch coverage of the RTL over every run of the top-level
testbench (``signoff run signoff/istres_utr.toml --only lock,design,bench,coverage``). On the frozen
RTL (63b2133) with the bench at 2156796, every run passed and coverage reached:

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Result
     - Bar
   * - Lines
     - 1,554 of 1,564
     - 99.36%
     - 90%
   * - Branches
     - 661 of 669
     - 98.80%
     - 90%

Six points in constant functions or in code that parameters switch off are not counted, and there
is no exclusion. ``make check-function`` runs the same check in CI.

The eight branches that no run reaches are listed below with their line, as the check reported
them. None was excluded. They were not studied further, so whether each is reachable at the ports
is not settled here.

.. list-table::
   :header-rows: 1

   * - Place
     - Arm
     - Line
   * - ``ingress_packer.sv:160``
     - if
     - ``end else if (word_done && !free) begin``
   * - ``port_proxy.sv:368``
     - else
     - ``if (data_pid) begin``
   * - ``port_proxy.sv:525``
     - cond_then
     - ``free_slot <= setup_release ? 2'd0 : slot;``
   * - ``reg_block.sv:281``
     - cond_then
     - ``assign irq_clear = (write_q & (write_index_q == INDEX_IRQ_STATUS)) ? hwdata[5:0] : 6'd0;``
   * - ``reg_block.sv:324``
     - case
     - ``INDEX_IRQ_STATUS: read_value = {26'd0, irq_status_next};``
   * - ``slot_table.sv:86``
     - if
     - ``if (release_ep0) begin``
   * - ``tunnel_transmit.sv:225``
     - cond_then
     - ``send_next = step_lags ? new_acked : send_plus_one;``
   * - ``utmi_transmitter.sv:198``
     - else
     - ``end else if (stored_q == 2'd1) begin``
