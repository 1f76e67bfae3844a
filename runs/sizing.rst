=====================================
Run record: sizing at first synthesis
=====================================

1 First synthesis
=================

The first synthesis of each level (make <level>-synth, RVT and LVT, flops
mapped to DFFHQN for the scan swap) gave the cell counts below, against the
planned sizes of the plan. BANK_LINES was 128.

.. table:: Cells at the first synthesis

   ===========  ========  ===========  ==========
   Level        Planned   logic_cells  Flops
   ===========  ========  ===========  ==========
   cck_bank     20,000    24,223       5,397
   cck_ingress  25,000    32,243       5,965
   cck_top      9,000     5,060        2,082
   ===========  ========  ===========  ==========

The bank's count moved to 27,390 at 128 lines once its per-line clock gates
and the final bypass were in.

2 BANK_LINES
============

The bank was synthesized at several sizes with the same script (the package
read with CCK_BANK_LINES set). Each tracked line costs about 156 cells.

.. table:: Bank cells by tracked lines

   ==========  ===========
   BANK_LINES  logic_cells
   ==========  ===========
   64          17,397
   80          19,700
   81          19,955
   88          21,149
   96          22,264
   128         27,390
   ==========  ===========

BANK_LINES = 81 comes nearest the planned 20,000 cells, and was set in
cck_pkg. The window is then 4 x 81 lines of 64 B. The ingress stays near
32,400 cells and the top's own logic near 4,900, so the specification's
planned sizes were corrected to 32,000 and 5,000 (section 16), neither
padding nor cutting function.
