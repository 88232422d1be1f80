Incremental ECO at the top: DRT-1231 from wires cut inside pins
===============================================================

The flow library's incremental ECO (``flow/lib/eco_incremental.tcl``) repairs a routed database, legalises only
the new and resized cells and routes again only the nets that lost their wires. At the top it never got past the
detailed router's first pass. Trials on runs r34b and r35 and a repeat on r35's saved database stopped each time
at the scan-enable or scan-input pin of an SDFHx1 register that the ECO had not touched::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_ul_align.g_port\[1\].u_store.next_valid\[26\]_reg/SE does not have access point

Cause
-----

The detailed router divides the die into workers of 7 x 7 gcells (3.99 um at the top's 0.57 um gcells), and a
wire that crosses a worker's edge is written back as two wires, cut where they meet with an end of extension 0.
A worker that is set up on existing wires takes every such truncated end that lies on a pin of the same net for a
connection to that pin, and it then needs one of the pin's access points inside its own box. SDFHx1's scan-enable
pin has an M2 bar about 1.02 um long, which the router uses as part of the net's path. Where a cut lies inside
that bar and the pin's access points all lie on the other side of the worker edge, the worker beyond the edge
finds none and the router stops. On run r36's routed database, at ``u_ul_framer.message[570]_reg`` (placed FS at
(122.472, 248.670) um, its scan-enable pin reaching from x = 122.683 to 123.722 um, the preferred access point
at x = 122.697 um)::

   - scan_en_tree_0_85 ...
     NEW M2 ( 123669 248895 0 ) ( 123690 * )
     NEW M2 ( 123690 248895 0 ) ( 124065 * )
     NEW M2 ( 123669 248895 ) VIA23

The cut at x = 123.690 um is gcell line 217, an edge of the first pass's workers (every seventh line), and the
worker beyond it holds only the last 32 nm of the pin. A full route never reads such an end this way: its first
pass starts from no wires and gives each pin to the worker that holds its access points, and in the router's
source its later passes skip every worker without violations. The first pass of an incremental route sets up every
worker on a database full of these cuts.

Every wire end of extension 0 that lies on a gcell line across its wire and inside a pin of its own net was listed
on each database (30 s). The list predicts every stop seen so far: each trial stopped exactly at the cuts on the
first pass's worker edges, and nowhere else.

============================ ============ ================= =========================================
Routed database              Cuts inside  On first-pass     Pins where the trial stopped (DRT-1231)
                             own pins     worker edges
============================ ============ ================= =========================================
r34b                         16           2                 ``eaxc_id[246]_reg/SI``,
                                                            ``u_ul_align.u_match.last_prb[191]_reg/SE``
r35                          14           4                 ``next_valid[26]``, ``message[1999]``,
                                                            ``eaxc_id[10]``, ``dead[6]``, all ``/SE``
r36                          9            1                 ``u_ul_framer.message[570]_reg/SE`` (run
                                                            r36a)
============================ ============ ================= =========================================

Run r35's routed database and the trial's saved database hold the same 14 cuts, so the ECO's own changes play no
part. This also explains why the trial stopped at another register after the nets around the last one were
freed, and at the first one again in a fresh session. The router's pin access found an access point for every
pin (``#stdCellPinNoAp = 0``), the locked legalisation was already in place in the trials, and the nets freed
around each named pin in the r35 trial removed only that pin's cut.

Fix
---

Before the detailed route, the ECO stage lists the nets cut inside their own pins and removes their wires (9 nets
on run r36). They keep their guides and are routed again with the changed nets. The ring of neighbour nets is
dropped. The route runs in a session of its own on the saved database (``flow/lib/eco_route.tcl``), since its
peak of 17.5 GB would otherwise come on top of the stage's timing data (20 to 22 GB in the r35 trial). If the
router still stops at DRT-1231, the nets on the pins that it names lose their wires and the route runs again, at
most twice.

Two further stops were met on run r36's database and are mended in the same file:

- ``insert_buffer`` stopped the program with SIGFPE in ``Opendp::pointOffMacro`` when no setup repair had run
  first, since the detailed placer's grid was not set up. A ``check_placement`` before the hold cells sets it up.
- The incremental global route stopped with GRT-0116 (congestion). The ECO stage reserves 0.15 of every layer,
  against the route stage's 0.10 and none on M7, so the unchanged routes read as congested. Congestion is now let
  through, and the detailed router judges the result.

Runs
----

Each run is the ECO stage (``flow/lib/eco.tcl``) on run r36's routed database, from a copy of the tree whose top
ECO file sets ``eco_incremental`` (the committed top keeps its Vt-swap ECO), on 4 threads beside other jobs.

Run r36c adds 19 HB1xp67 delay cells at the 19 hold endpoints under 12 ps, with the setup repair left out::

   eco: 19 hold endpoints under 12 ps, 19 delay cells
   eco: wire of scan_en_tree_0_85 cut inside u_ul_framer.message\[570\]_reg/SE on M2 at (123.69, 248.895) um
   eco: 19 cells new, resized or moved, 9 nets cut inside their pins; wires of 9 nets removed
   [INFO DRT-0199]   Number of violations = 391.      (first pass)
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.       (sixth pass)
   eco: 0 violations

============================== ================================ ================================
Item                           Run r36 routed                   Run r36c
============================== ================================ ================================
setup at SS, WNS / TNS         -44.1 / -242.6 ps                -44.1 / -242.7 ps
hold at FF, WNS                +7.8 ps                          +12.0 ps
cells                          103,664                          103,683 (19 new, none moved or
                                                                resized)
nets routed again              (all, 88 min on 8 threads)       47, 1.03 mm of half-perimeter
detailed route                 0 violations                     0 violations; sign-off's routing
                                                                check: no open net, no short
route session                                                   42.5 min: pin access 14.1, track
                                                                assignment 1.0, six passes 26.6
peak memory                    19.8 GB                          17.5 GB route session, 5.0 GB stage
whole stage                                                     52 min
============================== ================================ ================================

The first two passes take nearly all of the routing time (12.2 and 13.8 min). The first sets up every worker; why
the second, with 391 violations to mend, took as long was not traced. The ECO'd database holds one new cut inside
a pin, which the next round's list will find.

Run r36b (the stage's setup repair with a 10 ps margin, then the same hold cells) resized 30 cells (14 up, 16 to
another Vt) and added 16 buffers, taking setup from -44.1 to +10.1 ps on the global-route estimates of the changed
nets, and left 190 nets (5.2 mm) to route. Its first attempt stopped at GRT-0116. In the second, the detailed
router went through its first pass without DRT-1231 and left 2,312 violations (shorts up to M7 among them), and
the run was stopped 34 minutes into the route session, in the second pass, when the machine's free memory fell
below 10 GB.

Run r36a is run r36c with the list left out. After pin access (16.0 min) and track assignment (1.1 min) it
stopped about two thirds into the first pass, at the one cut that run r36's database holds on a first-pass worker
edge, as the list had predicted::

   [ERROR DRT-1231] Pin u_ul_framer.message\[570\]_reg/SE does not have access point
   eco: detailed route stopped (DRT-1231), attempt 1
   eco: wires of scan_en_tree_0_85 removed

Freeing the named pins' nets instead
------------------------------------

Removing the wires of the nets at the pins that the router names and routing again also passes each stop, but it
learns the cuts one at a time, and every round repeats pin access and the first pass up to the next cut. In run
r36a the second round spent another 14.9 min on pin access and 1.0 min on track assignment, held 15 GB through
them, and was 30% into its first pass when the run was stopped at the 45-minute limit of the route session. The
r35 trial, with 8 threads and the route inside the stage's session, took four such rounds of 7 to 8.5 min of pin
access each and peaks of 20 to 22 GB without finishing its first pass, since that database held four cuts on
first-pass edges. The list finds all of them in 30 s before the first round, and run r36c routed in one.

Not run
-------

Run r36b was not completed, so the ECO that sizes, swaps and buffers is shown through its first pass only, and how
long its later passes take is not known. Run r36c went through the final stage and sign-off's routing check
(``signoff run ... --only routing``), which passed: 0 of 105,814 signal nets open, 0 violations, 0 shorts. No other
sign-off check, drc or lvs was run on it, and shift-mode timing was not read. The list looks at wire ends only; a
via that lands inside a pin away from every access point would be missed, and none was seen. The top's ECO file
still selects the Vt-swap ECO.
