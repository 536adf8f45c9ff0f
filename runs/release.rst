Release run (release-1.0)
=========================

``make signoff`` was run from a clean clone of commit 6309ff9, with an empty
build folder (a link to an empty cache folder), an empty ``HOME``, only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``LANG`` and ``TMPDIR``
in the environment, and the committed eight threads. It started at 07:48
UTC on a machine whose build cache was empty, so every stage ran.

.. list-table:: First part, commit 6309ff9
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - four-state
     - 1 s
     - pass
   * - tile-build (synthesis to GDS and views)
     - 22 min
     - pass
   * - tile-signoff
     - 15 min
     - SIGNOFF PASS (29 checks), setup +0.182 ns, hold +0.031 ns
   * - tile-utilization
     - 6 s
     - pass
   * - top-grt (synthesis to global route)
     - 115 min
     - built tree -0.22 ns (TNS -1.34 ns), hold +0.05 ns; end of global route -1.66 ns
       (TNS -7.94 ns), hold +0.02 ns, 212 nets over the antenna ratio
   * - top-route
     - stopped after 55 min
     - detailed routing at 41,356, 21,341 and 17,746 violations after its first three passes

The tile's lines, as the sign-off printed them::

    figures: ... setup_slack_ns=0.18187 hold_slack_ns=0.031497 timed_endpoints=6038 ...
    SIGNOFF PASS iso_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The run was stopped at 10:39 in detailed routing. Release-1's antenna round
after detailed routing had not converged in over an hour, the flow allows
five such rounds, and this run reached detailed routing with 212 nets over
the ratio, so it could not have ended within the working session. Commit
258183f leaves the router's antenna rounds out (``flow/iso_engine/backend.mk``,
section Detailed routing), and only the route stage's stamp changed with it.
``make signoff`` was started again at that commit at 10:40, in the same
checkout and build folder. The tile's build and the top's stages up to
global route were found up to date (4 s each), the tile's sign-off ran
again with the same result (16.5 min), and detailed routing started again
from the same global-route database at 10:57.

.. list-table:: Second part, commit 258183f
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - tile-signoff
     - 16.5 min
     - SIGNOFF PASS (29 checks), the same figures
   * - top-route, detailed routing
     - 2 h 44 min
     - no violations after 22 passes: 41,356, 21,341, 17,746, 3,493, 1,774, 1,258, 1,060,
       757, 379, 347, 147, 61, 57, 55, 51, 27, 27, 27, 13, 3, 3 and 0; 235 nets (263 pins) over
       the antenna ratio, not repaired
   * - top-gds (fill, final report, GDS)
     - 3.5 min
     - the flow's final timing on sign-off's RC corners: setup -1.55 ns (TNS -17.2 ns, 41
       endpoints), hold +0.034 ns; 146 slew, 63 capacitance and 190 fanout limits missed
   * - topmetal2
     - 3 s
     - pass

The passes after the fourth took 10 to 15 minutes each at two to three
threads' worth of processor time, on the violations at the west edge of the
spine level with bank 1. Of the 1,258 violations after the sixth pass, 910
lay within x 800 to 1,000 um and y 900 to 1,100 um, and 710 of all were on
Metal2.

The tile's rows of ``runs/signoff.csv`` were written by a second sign-off
run on release-1.0's tile with ``--record`` (same commit and build folder,
its own output folder, six threads), which gave the same figures and
SIGNOFF PASS (28 checks; the record check is not applicable when it
writes).
