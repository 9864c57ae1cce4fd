R7: SRAM clock pins and clock gates
===================================

R6 missed the clock targets on extracted wires (core insertion 421.6 ps
at the latest sink, skew 208.8 ps). Reading the arrivals by bank and by
sink kind showed the register tree itself within 300 to 364 ps, at 8 to 11
levels. Two things spread it:

- The step that hung the SRAM clock pins on leaves counted every net that
  drives a CLK pin, clock gates included. Some macros landed 5 to 7 levels
  deep on gate nets (213 to 290 ps), others on register leaves whose load
  their 25 fF pin slowed to 400 to 421 ps, with 201 ps of clock slew.
- The clock gates were RVT cells at 63 ps each at SS, so the large gated
  branches (256 flops each in the release engine) came late.

Each SRAM clock pin now has its own SLVT buffer at the macro, balanced by
the tree builder with the registers, and the clock gates are swapped to
SLVT before the tree. The scan chains are restitched after the tree in
leaf order, which cut hold buffers from 18,467 to 6,261. The levels and
wire lengths were not the cause, so the trunk and H-tree of the plan were
not built; the SLVT tree meets the DR9 budget without them.

==================================  =================  =================
Figure (routed, extracted, SS)      R6                 R7
==================================  =================  =================
core insertion, max / mean          421.6 / 322.9 ps   322.8 / 299.1 ps
core skew, registers and SRAMs      208.8 ps           42.3 ps
SRAM clock pins                     212.8 to 421.6 ps  281.9 to 311.5 ps
ctrl_clk arrivals                   317.5 to 323.2 ps  307.2 to 311.4 ps
worst clock-pin slew                201 ps             63 ps
hold buffers                        18,467             6,261
==================================  =================  =================

Clock slew at TT (the sign-off limit of 60 ps) was not measured in R7.
