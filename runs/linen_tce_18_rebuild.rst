Run linen_tce_18: the whole block rebuilt from committed files
==============================================================

Variant ``r18``. The build folder of run 17 and its post-route rounds was lost with its machine,
before the fourth round (``r17_post4``) had finished. This run rebuilds both levels on a new
machine from commit 8b69753 with ``make signoff-build TOP_VARIANT=r18``, which now pins run 17's
thread counts and router bound for each top stage (placement at 3 threads, the ECO's full route
at 10, the post-route rounds at 8, 25 router passes), after ``make slice-abstract`` at the
slice's fixed 8 threads.

Figures are added here as each stage ends.
