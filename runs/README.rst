Runs
====

Every run that decided something, with the stage it reached. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) in func mode at 833 ps, with 25 ps of
uncertainty and 5% derates, both corners loaded; placement figures use
placement parasitics and ideal clocks, later stages the built tree. Hold is not
repaired before the clock tree. Overflow is the global router's count after its
last iteration (H horizontal, V vertical). No run has reached detailed routing,
so there is no DRC count yet. Area is the cell area the stage reports.

==========  =========================  ===========  ============  ========  ==============  =====  =========
run         stage reached              WNS ps       TNS ps        hold      overflow        DRC    area um2
==========  =========================  ===========  ============  ========  ==============  =====  =========
tile A      detailed placement         +2.8         0             not run   not run         --     5,669
tile B      detailed placement         -42.1        -175.0        not run   not run         --     5,308
tile C      detailed placement         -2.2         -2.3          not run   not run         --     5,352
tile D      detailed placement         +7.5         0             not run   not run         --     5,352
tile E      global placement           +4.2         0             not run   not run         --     4,081
tile E      detailed placement         +10.9        0             not run   not run         --     4,466
tile E      clock tree                 -109.5       -558.2        not run   not run         --
tile E      global route               see record                                           --
top 1       global placement           -86.9        -24,300       not run   not run         --     4,082
top 1       detailed placement         -96.3        -25,800       not run   not run         --     4,526
top 1       clock tree                 -487.6       -611,900      RSZ-0060  not run         --     5,251
top 1       global route (stopped)     --           --            --        H 14,537        --
                                                                            V 3,153
==========  =========================  ===========  ============  ========  ==============  =====  =========

Tiles A to D have 16 test patterns and the RTL of their day (tile placement
record). Tile E has 8 patterns, the count that the Sizes section of the design
specification chose. Top 1 used the views of tile D and the top RTL before its
select copies (top first route record).

Records
-------

* sdfec_tile_placement.rst: SLVT in synthesis, setup repair after detailed
  placement, and the tile's size against the plan.
* sdfec_top_first_route.md: the first placement, clock tree and global route
  of the top, and the center's overflow.
