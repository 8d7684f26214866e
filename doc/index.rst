ambertrace-spmm
===============

spmm is a four-vector FP32 sparse-matrix multiply engine for a block-Krylov
solver accelerator. It takes one 1,024-row block of a sparse matrix as a stream
of nonzero words in 1,024-column tiles, multiplies each nonzero by the four
right-hand-side values of its column, and returns the four sums of each row. It
is built in ASAP7 at 850 MHz as one hardened level with 18 SRAM macros.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   release
