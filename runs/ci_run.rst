CI run before landing
=====================

``bash .ci/run`` ran on a clean clone of commit 8149b0d with an empty HOME and no environment but PATH, with the
default of 5 jobs. It took 16 minutes and ended ``8 passed, 0 failed``::

   PASS model (0 min into the run)
   PASS flow (6 min into the run)
   PASS ru_port-floorplan (6 min into the run)
   PASS ru_port-placement (6 min into the run)
   PASS ru_port-early (7 min into the run)
   PASS thames_fhm-early (8 min into the run)
   PASS ru_port-function (8 min into the run)
   PASS thames_fhm-function (16 min into the run)

Both levels' sign-off steps gave the same figures::

   figures: bench_dl_latency_cycles=11 bench_dl_words_per_cycle=1 bench_ul_window_ns=1050 bench_ul_prb_cycles=6
   SIGNOFF PARTIAL ru_port (not signed off): 3 passed; not applicable: lock
   SIGNOFF PARTIAL thames_fhm (not signed off): 2 passed; open: mutants; not applicable: lock

The partition's mutants check passed; the top's stayed open on its pending row (25 of 30 drawn mutants caught,
26 needed). The lock check had nothing to compare in the clone, which had no specification folder beside it.
