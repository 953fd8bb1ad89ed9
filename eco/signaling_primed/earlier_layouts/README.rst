Earlier layouts of release 1.5
==============================

The ECO scripts of the four layouts of release 1.5 whose routing the current one replaced. The build and CI do not run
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

The current layout, L15-g, keeps the routing of L15-e, which ``flow/primed_eco.tcl`` makes, and differs from
L15-e and L15-f only in the fill: L15-e (040bf69) filled it with release 1.4's kept nets, and L15-f (1eb8ce7)
with release 1.5's own list but without TopMetal1 frozen in the fill stage. Both are rebuilt by ``make
primed-fill`` at their commits; no file of theirs is needed here.
