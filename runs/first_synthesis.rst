First synthesis of the RTL
==========================

The whole block and one slice engine were synthesized at SS with LVT, RVT and SLVT cells, registers kept
under their names (``make synth``, ``make synth-engine``). The synthesis estimate for the block met the
1.25 ns core clock with 2 ps to spare.

=====================  ========  ==========  ===================  ==============
Unit                   Cells     Registers   Cell area (um2)      Note
=====================  ========  ==========  ===================  ==============
apure_dsc              168,858   34,275      23,191 (+ macros)    whole block
slice_engine (one)     33,571    6,107       4,520 (+ macros)     own run, 1.25 ns
four engines           134,284   24,428                           4 x one engine
rest of the block      34,574    9,847                            difference
=====================  ========  ==========  ===================  ==============

The plan counts about 50,000 cells. The block is 3.4 times that, and the engines are four fifths of it. As
the plan's sizing rule says, NUM_ENGINES stays 4 and the planned count is what moves. Two plan figures move
with it:

* The locked ceiling is 100,000 cells, with synthesis allowed 1.5 times that. The netlist is over it.
* The plan's scan figures (12 core chains of at most 1,000 flops) hold 12,000 core flops. The RTL has about
  31,700, so a core chain holds about 2,300 with 16 chains.

The register count per unit was read from the register names of the flat netlist. The largest groups per
engine are its register banks, and outside the engines the PPS registers of frame_ctrl (about 1,850) and
the packetizers' slot buffers (488 per slot, four slots).

Not checked here: timing after layout, and whether the RTL was complete at this point.
