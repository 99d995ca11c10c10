=====================================
Run s1-lanes: first synthesis by LANES
=====================================

The whole tile was synthesized at LANES = 4 to 8 from commit 118606f, with the
functional constraints, the slow corner and the synthesis script of tools/. The
cell counts decide LANES: the plan sets it to the count whose ``logic_cells``
(buffers and ties left out) lies nearest the planned 31,000.

The figures are given in the following table.

=====  ===========  =======  =============  ==============  ================
LANES  logic_cells  flops    cell area um2  macro area um2  worst slack ns
=====  ===========  =======  =============  ==============  ================
4      40,118       6,631    652,334        1,016,409       -1.156
5      45,906       7,223    731,760        1,044,536       -1.435
6      51,472       7,715    807,931        1,072,663       -1.172
7      57,159       8,257    881,959        1,100,791       -1.188
8      62,811       8,750    954,828        1,128,918       -1.189
=====  ===========  =======  =============  ==============  ================

The slack is an estimate with ideal clocks and fan-out wire loads, before any
repair. A lane costs about 5,700 cells, against the 4,400 of the plan. Most of it
is the two 16 x 24 multipliers (accumulation and history), because the library
has no full-adder cell, and about 540 flops a lane.

Decision
========

LANES = 4 (40,118 cells) is nearest 31,000, so the tile has four lanes of K = 6
columns and ten macros (four banks and six trace buffers). The step bound of the
requirements becomes 24 K + 17 = 161 cycles (1.40 us), and the step period with
every start condition met is 24 K + 12 = 156 cycles (1.357 us).

The locked goal on ``bench_step_cycles`` (113 cycles) is the six-lane bound, so it
misstates the requirement at four lanes. It stands in signoff/pending with that
reason.

The core for 53% starting utilization is (652,334 + 1,016,409) / 0.53 = 3.149 mm2,
so a 3:2 outline of about 2,173 x 1,449 um. Three trace buffers of 685.49 um leave
two channels of about 58 um, close to the 60 um of the plan.
