Checks of the placement flow on bad input
=========================================

The flow through global placement (``make ru_port-gplace``, the part that CI runs) stops on four classes of
fault. Each check was run once on a real database with one fault put in, from a scratch script that loads the
database and calls the flow's own check procedures.

=============================== ============================================ =========================================================================
Fault                           Input                                        Result
=============================== ============================================ =========================================================================
constraint that matches nothing partition SDC plus ``set_false_path -to``    ``check: 2 constraints in ... match nothing or were refused``
                                ``[get_ports no_such_port]``
unconstrained endpoint          partition SDC without the output delay on    ``Warning: There are 7 unconstrained endpoints.``, then
                                ``stat_*``                                   ``check: check_setup reports problems``
unconnected supply              placed partition, one cell's VDD pin         ``check: _20439_/VDD has no supply``, ``check: 1 supply pins unconnected``
                                disconnected
illegal macro                   top floorplan, one 256x128 bank moved onto   ``check: macros u_dl_buffer.g_bank[1]... and u_dl_buffer.g_bank[0]...
                                its neighbour                                overlap``
=============================== ============================================ =========================================================================

The same constraints, unchanged, read without a warning, and the partition's floorplan and global placement
passed every check (run r04).

Not covered: a macro off the manufacturing grid or outside the core was not tried; the check reads the same
coordinates as the overlap test. Before legal placement the power-grid check runs with ``-floorplanning`` and so
judges only fixed instances; the full check runs from detailed placement on.
