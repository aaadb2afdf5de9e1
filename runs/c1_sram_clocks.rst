SRAM clock pins in the clock tree
=================================

The first trees were built on the page manager's placement (netlist of 07:35), whose twelve SRAMs hang on the clock
of the table gate together with 177 clock gates and 116 registers. Left on that net, the SRAMs were put on a branch
of their own and clocked about 150 ps before the registers, which costs hold at every SRAM input and setup on every
read path.

Two ways were tried. Taking the clock pins off before the tree and joining each SRAM afterwards to the nearest leaf
net of its own gated clock gave arrivals 90 to 160 ps after the registers, because the nearest leaf was 11 to 62 um
from the pin, on the far side of the logic band. A clock buffer of its own for each SRAM, placed 3 um off the pin
edge before the tree, is balanced by the tree builder like a register, and was kept (``flow/cts.tcl``).

.. code-block:: text

   u_link_table.g_macro[3].u_sram.u_macro/clk   449.9   (joined to a leaf after the tree)
   u_descriptor_table.g_macro[7].u_sram.u_macro/clk   150.2   (left on its net)
   u_link_table.g_macro[3].u_sram.u_macro/clk   291.5   (own buffer, registers 294.3)

.. list-table:: Slow corner clock arrival before timing repair, registers as the tree builder reports them (ps)
   :header-rows: 1

   * - SRAM clock
     - SRAMs
     - registers
   * - on the netlist's net
     - 150
     - 287 to 327
   * - joined to the nearest leaf after the tree
     - 380 to 450
     - 265 to 283
   * - own buffer before the tree
     - 281 to 291
     - 268 to 297

The same trees also showed that LVT buffers take the register latency from 353-368 ps (the libraries' default RVT
choice) to 265-283 ps, so the tree is built from LVT buffers.

Not checked: hold and setup at the SRAM pins at the fast corner after routing, since no level has been routed.
