Trial synthesis and the choice of COOC_LEVELS
=============================================

The first synthesis of the whole RTL at ``COOC_LEVELS`` = 8 gave 32,780
cells, well above the 28,500 that the plan estimated. Counted per unit (a
hierarchical synthesis of the same RTL), the four co-occurrence units take
13,700 cells against the planned 9,200, and the background unit 4,700
against 2,000. Every other unit is near its estimate.

============== ======== ========
unit           planned  counted
============== ======== ========
cfe_cooc x4      9,200   13,700
cfe_background   2,000    4,700
cfe_window x4    5,200    3,948
cfe_accum x4     5,600    3,356
cfe_ahb_regs     1,500    2,048
cfe_record       1,500    2,051
cfe_cfg_cdc        700    1,576
cfe_ingest       2,000    1,452
cfe_bank_ctrl      150      794
cfe_pass_ctrl      300      403
cfe_image_out      200      143
============== ======== ========

The plan sets ``COOC_LEVELS`` from the trial to come nearest the planned
37,000 placed cells. The same commit was taken through the clock tree at
three values, each in a build of its own with the same flow settings
(``SLEW_MARGIN`` 40). Placed cells count every standard cell but taps,
fill and decap, clock and hold buffers included.

====== ============ ========================= ============
levels synthesized  placed after clock tree   cell area
====== ============ ========================= ============
6      29,643       37,139                    488,398 um2
7      31,191       38,709                    504,561 um2
8      32,780       40,228                    530,365 um2
====== ============ ========================= ============

``COOC_LEVELS`` is set to 6, which comes within 0.4% of the planned size.
The tile period falls with it (21 bins to reduce instead of 36). The bench's
workload vectors hold expected records for every value from 6 to 10, so the
bench covers the change without new vectors.

Not run: routing and sign-off at 7 and 8 levels, and placement at 9 and 10,
whose synthesized counts (37,253 at 10) already exceed the plan.
