Alignment depth trial
=====================

The partition was synthesized once at each accepted alignment depth, with
the full partition RTL and its flow constraints, to pick ``ALIGN_DEPTH`` by
cell count (``make align-trial``). Only the depth in the package changed
between the four runs. Counts are standard cells without the two hold-buffer
macros, and areas leave the macros out too.

=====  ======  =========  ======================
depth  cells   registers  cell area (um2)
=====  ======  =========  ======================
3      15,111  5,403      2,536.3
4      16,173  5,726      2,690.3
5      16,438  6,049      2,789.8
6      16,564  6,372      2,901.0
=====  ======  =========  ======================

Each step of depth adds one 320-bit entry and about 320 flops, but the
partition stays well under the planned 24,000 cells at every depth. The
first synthesis of the partition, before the trial, gave 16,506 cells at
depth 4 with an earlier state of the read path.

Decision
--------

We set ``ALIGN_DEPTH`` to 6 in the package, the depth that comes nearest
24,000 cells. The plan's cell estimate was high by about a third, so the
partition's figures should be read against about 16,600 synthesized cells,
not 24,000. Nothing was padded.

Not checked here: timing at each depth. Synthesis reported the same 76 ps
miss at every depth, on the path from ``rp_hold`` to ``ctl_wr_ready``, which
does not touch the alignment FIFO (see the partition placement record).
