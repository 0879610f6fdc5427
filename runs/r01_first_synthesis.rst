First synthesis
===============

The first synthesis of the full RTL at 32 bins decided ``NUM_BINS`` and the
outline.

The flow's flat synthesis with the area script (``ABC_AREA = 1``) gave
102,268 cells, of which 52,764 are buffers that ABC adds and the floorplan
removes. A synthesis with every unit kept apart gave 47,100 cells before
buffering (the specification, Cell estimate). That is 1.5 times the 31,000
cells of the requirements. 64 bins would add a butterfly stage and double the
FFT's delay lines, so 32 bins is the size nearest the plan, and the block is
built at 32.

``scripts/utilization.tcl`` then measured 826,143 um2 of cells (6,317 flops
at their scan size, ABC buffers left out, each tie load counted once) and
595,446 um2 of macros. At 52% and 1.6 to 1 that gives a core of 2092.80 by
1307.88 um and a die of 2129.28 by 1330.56 um. The floorplan measured 51.93%.

Not checked here: timing, which the placement runs judge.
