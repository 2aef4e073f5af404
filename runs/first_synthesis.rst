First synthesis
===============

The first synthesis of the full-size RTL, with four columns (C = 4), counted
the cells below (Yosys with the flow's script, SS libraries, LVT, mapped for
delay, flip-flops as DFFHQN ahead of the scan swap; ``flow/synth.tcl``).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - limit of the specification (``cells``)
     - synthesized cells
     - flip-flops
     - clock gates
   * - tile
     - 27,000
     - 54,000
     - 65,413
     - 7,356
     - 124
   * - top, tiles and SRAMs excluded
     - 17,000
     - 34,000
     - 44,954, then 44,704 with the FIFO entries clock-gated
     - 12,780
     - 141

The tile is 2.4 times the plan's 27,000 cells and 1.21 times the
specification's 54,000 (the size check allows 1.5 times). The flip-flops are
the function's own: about 2,500 track registers, 1,150 result bits, 900 in the
compare stage, 690 in the pass-2 stages, 620 configuration bits, 460 stream and
through-bus registers, 570 in the sums and the chain, and 330 in the load
capture. Most of the logic is the 64 pair tests at about 300 cells each, and
mapping for delay adds about a third over an area mapping (49,278 cells with
``synth``, ``dfflibmap`` and ``abc -D 1000`` alone).

The plan reopens the architecture when the tile lies more than about 15% from
27,000 cells, because C can only be changed with a refined-time bypass and a
lane-to-column distributor. The column count stays 4 here, and nothing was
padded or cut. The tile outline follows from this netlist at 52% utilization:
105.6 um wide and 157.4 um tall, against the planned 75 um by 112 um.

At the top, the receive FIFOs and the configuration copies were clock-gated
one entry at a time, which removed the hold multiplexers that ASAP7's lack of
an enable flip-flop otherwise adds (unit synthesis: the eight FIFOs from 31,864
to 17,696 cells, the configuration decoder from 5,506 to 2,389). In the whole
top the count only fell from 44,954 to 44,704, because flat synthesis had
already shared much of that logic. The largest share left is the FIFO read
multiplexers (about 10,000 AO21 cells). The top is 2.6 times the plan's 17,000
cells and 1.31 times the specification's 34,000.
