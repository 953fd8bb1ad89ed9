Earlier layouts of release 1.5
==============================

The ECO scripts of the four layouts of release 1.5 that the current one replaced. The build and CI do not run
them. Each is byte-equal to ``flow/primed_eco.tcl`` at the commit named, where ``make primed-eco`` ran it on release
1.3's routed database and ``make primed-fill`` filled the result.

================  =========  ========================================================================================
File              Commit     Layout
================  =========  ========================================================================================
primed_eco_l15a   82de018    L15-a: the register's D joined straight to the net of frame_ctx[1]
primed_eco_l15b   c20c94c    L15-b: through two spare inverters an engine, each the free one within 20 um of the
                             nearest to its target that left the fewest registers at the edge of their reach
primed_eco_l15c   d079ec5    L15-c: L15-b with the eight new nets at double spacing
primed_eco_l15d   5152e74    L15-d: spares chosen in pairs by the units' reach, only the changed nets routed
================  =========  ========================================================================================

Each was replaced because a check failed on its layout; the run record of release 1.5 gives the figures.
