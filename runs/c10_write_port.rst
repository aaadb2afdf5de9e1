Write port: two line registers again
====================================

With the port budgets counted as sign-off counts them (run c8), every failing end of the top was the write
output register, whose multiplexer enable comes from ``axi_awready`` and ``axi_wready``. The two line registers
of commit e4d661a, which take the readies off the wide enables, were laid out again on the netlist and
partitions of run c8, first with synthesis gating the line registers, then with them on multiplexers.

.. list-table:: Top, two line registers at the write port
   :header-rows: 1

   * - line registers
     - registers' mean clock arrival at global route (ps)
     - global route WNS (ps)
     - worst ends
   * - one output register (run c8)
     - 627.2
     - -59.6
     - write output register
   * - two, gated by synthesis
     - 714.7
     - -85.9
     - east edge stations, clock gates behind them
   * - two, on multiplexers
     - 645.1
     - -100.7
     - a clock gate's enable and the east edge stations

The write port no longer limited either layout, but the clock tree came out 18 to 88 ps deeper again, as in run
r3, and the east edge stations, whose data registers load on ``decoder_ready``, then missed by 70 to 76 ps. Both
runs were stopped at global route and the single output register was kept. Its enable was shortened instead: the
next line is chosen from registers ahead of the enable, so the readies meet the data at the last gate, and the
edge stations load their data on the far side's ready alone (commit 3380d34).
