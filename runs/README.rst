Runs
====

Every run that decided something, with the stage it reached. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) in func mode at 833 ps, with 25 ps of
uncertainty and 5% derates, both corners loaded; placement figures use
placement parasitics and ideal clocks, later stages the built tree. Hold is not
repaired before the clock tree. Overflow is the global router's count after its
last iteration (H horizontal, V vertical). From the clock tree on, hold is
repaired; sign-off rows give the worst setup and hold slack of all modes and
corners with extracted parasitics, and DRC counts the router's violations
after detailed route and the kit deck's in sign-off. Area is the cell area
the stage reports.

==========  =========================  ===========  ============  ========  ==============  =====  =========
run         stage reached              WNS ps       TNS ps        hold      overflow        DRC    area um2
==========  =========================  ===========  ============  ========  ==============  =====  =========
tile A      detailed placement         +2.8         0             not run   not run         --     5,669
tile B      detailed placement         -42.1        -175.0        not run   not run         --     5,308
tile C      detailed placement         -2.2         -2.3          not run   not run         --     5,352
tile D      detailed placement         +7.5         0             not run   not run         --     5,352
tile E      global placement           +4.2         0             not run   not run         --     4,081
tile E      detailed placement         +10.9        0             not run   not run         --     4,466
tile E      clock tree                 -31.4        -247.6        not run   not run         --
tile E      global route               -80.3        -440.6        not run   0               --
top 1       global placement           -86.9        -24,300       not run   not run         --     4,082
top 1       detailed placement         -96.3        -25,800       not run   not run         --     4,526
top 1       clock tree                 -487.6       -611,900      RSZ-0060  not run         --     5,251
top 1       global route (stopped)     --           --            --        H 14,537        --
                                                                            V 3,153
top 2       global placement           +28.2        0             not run   not run         --
top 2       detailed placement         +31.0        0             not run   not run         --
top 2       clock tree                 -185.9       -19,700       not run   not run         --
top 2       global route by hand       --           --            --        H 36, V 695     --
                                                                            (10 it.)
top 3       global placement           +46.8        0             not run   not run         --
top 3       detailed placement         +49.5        0             not run   not run         --
top 3       clock tree                 -209.3       -60,800       not run   not run         --
top 3       global route               -444.7       -244,500      not run   0               --
tile F      detailed placement         +16.1        0             not run   not run         --
tile F      clock tree                 +0.2         0             repaired  not run         --
tile F      global route               +0.1         0             repaired  0               --
tile F      sign-off                   -11.7        -24.3         +3.0      --              0      5,002
tile G      detailed placement         +7.9         0             not run   not run         --
tile G      clock tree                 +10.7        0             repaired  not run         --
tile G      global route               +9.5         0             repaired  0               --
tile G      sign-off                   +3.1         0             +2.6      --              0      5,012
top 4       detailed placement (flow)  -651.4       -835,700      not run   not run         --
top 6       clock tree                 -246.4       -14,600       repaired  not converged   --
top 7       clock tree                 -230.1       -10,500       repaired  not converged   --
top 8       clock tree                 -162.3       -3,300        repaired  2,043 (15 it.)  --
top 9       detailed placement         +28.0        0             not run   not run         --
top 9       clock tree                 +3.0         0             repaired  not run         --
top 9       global route               +0.3         0             repaired  0               --
top 9       sign-off                   -55.5        -2,119        -10.4     --              0      5,713
top 10      detailed placement         -20.9        -50.3         not run   not run         --
top 10      clock tree                 +5.9         0             repaired  not run         --
top 10      global route               -18.2        -20.5         -15.3     0               --
top 10      sign-off                   -75.1        -2,003        -26.3     --              0      5,826
tile H      global placement           +11.1        0             not run   not run         --
tile H      clock tree                 +10.0        0             repaired  not run         --
tile H      global route               +7.8         0             repaired  0               --
tile H      sign-off                   +12.1        0             -4.4      --              0      4,974
tile H2     sign-off                   +13.9        0             +0.6      --              0      5,102
top 11a     global placement           -12.9        -38.4         DPL-0036  not run         --
top 11b     detailed placement         -104.3       -2,538        DPL-0036  not run         --
top 12      global placement           -2,785       -556,572      DPL-0036  not run         --
top 13      global placement           --           --            GPL-0305  not run         --
top 14      detailed placement         -170.1       -767.4        not run   not run         --
top 14      clock tree                 -48.2        -125,384      DPL-0036  not run         --
top 15      global placement           --           --            GPL-0305  not run         --
top 16      clock tree                 -106.7       -2,226        repaired  15,416 (10 it)  --
top 17      detailed placement         -1.6         -3.7          not run   not run         --
top 17      clock tree                 -145.9       -4,299        repaired  18,974 (5 it.)  --
top 18      global placement           --           --            GPL-0305  not run         --
top 18a     detailed placement         -37.2        -227          not run   not run         --
top 18a     clock tree                 -61.0        -1,625        repaired  0, DPL-0036     --
top 19      clock tree                 -54.4        -1,205        repaired  not run         --
top 19      global route               -49.0        -377          -18.0     0               --
top 20      clock tree                 -51.0        -1,642        repaired  not run         --
top 21      detailed placement         +3.3         0             not run   not run         --
top 21      clock tree                 +10.2        0             repaired  not run         --
top 21      global route               -6.2         -80           -37.3     0               --
top 21      detailed route             --           --            --        --              0
top 21      ECO, partial sign-off      -8.3         -8.3          -29.8     --              --     6,029
top 21e     ECO, sign-off              -8.3         -8.3          -29.8     --              0      6,029
top 22a     clock tree (stopped)       --           --            --        not run         --
top 22b     clock tree (stopped)       --           --            -63       not run         --
top 22c     clock tree (stopped)       --           --            -39.7     not run         --
top 22      global route               --           --            -16.4     0               --
top 22      detailed route             --           --            --        --              0
top 22      ECO, sign-off in part      -5.4         -5.4          -13.2     --              --     6,041
top 23      clock tree                 +4.0         0             repaired  not run         --
top 23      global route               -5.9         -93           -10.1     0               --
top 24      clock tree                 +8.4         0             repaired  not run         --
top 24      global route               +8.7         0             met       0               --
top 24f1    global route               +9.6         --            -14.3     0               --
top 24f2    global route               -27.6        --            -22.9     0               --
top 24f3    global route               +12.9        --            -31.4     0               --
top 25a     clock tree                 +8.4         0             -18.9     not run         --
top 25b     clock tree                 +8.4         0             -22.3     not run         --
top 25c     clock tree                 +19.3        0             -22.3     not run         --
top 25      clock tree                 +8.4         0             -18.9     not run         --
top 25      global route               -6.7         --            -10.1     0               --
top 25cd    clock tree                 +19.6        0             -20.8     not run         --
top 25cd    global route               +13.5        --            -12.5     0               --
top 26      clock tree                 +19.0        0             repaired  not run         --
top 26      global route               -17.6        --            -3.7      0 (10 it.)      --
top 27      global route               -6.7         --            -10.1     0               --
top 28      detailed placement         -2.5         -2.5          not run   not run         --
top 28      clock tree                 +17.7        0             repaired  not run         --
top 28      global route               +9.9         0             met       0               --
top 29      clock tree                 +17.1        0             repaired  not run         --
top 29      global route               -2.7         -2.7          met       0               --
top 30      global route               +19.8        0             met       0               --
top 30      detailed route (stopped)   --           --            --        --              --
top 31      clock tree                 +17.7        0             repaired  not run         --
top 31      global route               -0.4         -0.4          +6.3      0               --
top 31      detailed route             -29.6        -119.4        -8.5      --              0
top 31      ECO variant, sign-off      +2.5         0             +4.0      --              0      5,975
top 31      ECO with clock trims,      +2.5         0             +4.8      --              0      5,974
            sign-off
top 32      global route               +11.6        0             +8.5      0               --
tile H2     ECO variant, sign-off      +26.5        0             +0.6      --              0      5,102
1.1 tile    sign-off                   +26.5        0             +0.6      --              0      5,102
1.1 top     detailed route             -29.6        -119.4        -8.5      --              0
1.1 top     ECO stage, sign-off        +2.5         0             +4.8      --              0      5,974
tile B1     global route               +10.1        0             not run   0               --
tile B1     detailed route             --           --            --        --              0
top B1      detailed placement         +16.2        0             not run   not run         --
top B1      global route               -1.7         --            +6.9      0               --
top B1      detailed route (stopped)   --           --            --        --              --
tile B2     global route               +10.3        0             not run   0               --
tile B2     detailed route             --           --            --        --              0
tile B2     ECO variant, sign-off      +29.8        0             +4.8      --              0      5,133
tile B3     global route               +10.3        0             not run   0               --
tile B3     ECO variant, sign-off      +29.8        0             +4.8      --              0      5,133
top B3      clock tree                 +19.8        0             not run   not run         --
top B3      global route               +0.1         0             +12.9     0               --
top B3      detailed route (stopped)   --           --            --        --              --
top 33      detailed placement         +67.7        0             not run   not run         --
top 33      clock tree                 +4.4         0             not run   not run         --
top 34      detailed placement         +67.7        0             not run   not run         --
top 34      clock tree                 +4.4         0             repaired  not run         --
top 34      global route               -23.0        -1,772.9      -24.1     0               --
top 34      detailed route (stopped)   --           --            --        --              --
top 35      clock tree                 +11.2        0             repaired  not run         --
top 35      global route               +2.8         0             met       0               --
top 35      detailed route (stopped)   --           --            --        --              --
top 35      route again (stopped)      --           --            --        --              --
top 35      route, first part          --           --            --        --              1,107
top 35      route, second part         --           --            --        --              1
top 36      global route               +2.8         0             met       0               --
top 37      global route               +2.8         0             met       0               --
top 37      route, first part          --           --            --        --              1,107
top 37      route, second part         --           --            --        --              493
top 37      route repair (failed)      --           --            --        --              356
==========  =========================  ===========  ============  ========  ==============  =====  =========

Tile H is the revised outline (73.5 x 119.9 um) and tile H2 the same with a
hold margin of 12 ps; tile H2 is signed off. The rows 1.1 tile and 1.1 top
are release 1.1, one make signoff on a clean clone (release 1.1 record), whose
top repeats top run 31 with the clock trims. Base runs B1 and B2 carry the
spare groups of release 1.2 on release 1.1's RTL (spare cells record); top B1's
route was stopped after its first iteration, with 40,486 router violations
left. Base run B3 adds the two mends of the top's RTL and the scan enable
timed in shift; its top's global-route row is timed on placement parasitics
of the routed guides' database, with hold at SS. Top 33 is the top of
release 1.2 from rtl/ on base run B3's tile. Top 34 is release 1.2's make signoff on a
clean clone of 054bbb7, whose tile repeats tile B3 and signs off; its
global-route row gives the repair's own figure and, in the hold column, what
the hold fix left. Top 35 is top 34's placement with the late SRAM clock
buffers raised a level, and its hold column says that the hold fix left no
endpoint under 0 ps; its detailed route was stopped twice, the second time
with 729 violations after ten iterations (spare cells record, top runs
34 and 35). Its route in two parts has run the first part, whose DRC column
counts the router's violations in the database that part saved after its
eighth iteration; the second part's DRC column counts the one violation
that its passes kept from iteration 33 on (spare cells record). Tops 36
and 37 are clean clones of cd3838c on new machines, which repeat top 35 to
its global route; top 36's route ended with its session, and top 37's second
part ran in step mode and its route repair ended with 356 violations after
its 21 passes (spare cells record, top runs 36 and 37). Tops 11 to 14 are the two-row
center of the revised outline (two-row center record): 11a on the first-pass
RTL with the clock band open during placement, 11b with the clock gates of
the idle-power change, 12 on the routed tile's views, 13 with the gaps between
SRAM columns open, and 14 with them closed at a density of 0.80; top 14's
clock-tree row gives the slack after setup repair. Top 15 is the one-row
center on the taller tiles. Tops 16 and 17 are the two-row center's first
global routes, whose overflow sent the top back to the one-row center; tops
18 to 21 are the one-row center on the taller tiles (top one-row record):
18a placed without routability inflation, 19 and 20 with copies of two clock
gates and the channel nets kept from repair, 21 on the RTL whose gate enables
no longer depend on din. Their global-route rows give the slack after repair
and, in the hold column, where hold repair stopped as its report gives it.
The tile H2 ECO row is the tile as signed off, after the Vt-swap ECO stage.
Top 21e is top 21's routed database through the ECO stage again, with the slew
swaps added to it, and is the top's best routed database; its row gives the
full sign-off. Tops 22a to 22c are clock-tree variants from top 21's placement
(hung higher, delay buffers taken out by the mean, leaves split), each stopped
in its hold repair, whose worst slack the hold column gives; top 22 is top
21's tree with the hold fix after global route, whose row gives the hold
slack that the fix left by the flow's estimate (one-row record, clock tree
after routing). Top 23 is top 21's placement with the pads of gated branches
behind their gates and the hold fix (one-row record, idle power by group),
and top 24 is top 23 with the clock leaves moved beside their sinks (one-row
record, clock leaves); its hold column says that the hold fix left no
endpoint under 0 ps by the flow's estimate. Tops 24f1 to 24f3 are top 24's
placement with the feeder's clock gates under one parent (one-row record,
feeder gates), tops 25a to 25cd the trunk that counts the tiles' registers
through a table of the routed tile (one-row record, tile insertion and
risers; top 25 is the flow as committed after release 1.0), and top 26 adds
the channel stage with its fan-out strips from the floorplan on, at 4
threads; top 27 is the committed flow from the floorplan at 6 threads, which
repeats top 25; their hold column gives what the hold repair after the tree, or
the hold fix after global route, left. Tops 28 and 29 are the RTL with the
din input registers and the grid straps in the SRAM gaps, from synthesis on
the session's own build of the tile, at 6 and 4 threads, top 29 with the
channel stage on, and top 30 the stage with no fan-out strips at 4 threads,
whose global-route row, like top 29's, gives the repair's own figure (din
input registers record). Top 30's global route was run again at 8 threads, and
its detailed route stopped at once, since the router had saved no guide for
the stage's fixed wires. Top 31 is top 30's placement with the tree over the
tile pins, the hold fix one stage back from a tile's pin and the guides for
the fixed wires, its clock tree at 4 threads and global route at 6; its
global-route row gives a scratch session's estimate at one corner (tile tree
record). Top 31's detailed-route row gives the flow's own extraction before
the ECO stage, and its sign-off rows the full sign-off of the ECO variant,
before and after the stage's clock trims (tile tree record). Top
32 is the same placement and clock tree with the channel stage off, whose
detailed route was stopped after 7 minutes, once a cut-down route had shown
the stage's route converging, so that top run 31's could run alone; its
global-route row gives scratch sessions' estimates, one corner
each. Tile F is the first pass to GDS and tile G the second, with M5 straps at
2.7 um and repair margins (tile first pass record); tile G is signed off.
Top 4 is placed in the flow's own mode, with scan_en free and its setup
timed at 833 ps, and tops 6 to 9 are the clock-tree and congestion runs of the
top clock tree record. Top 10 restarts from synthesis with the fixes of the
top first pass record; its global-route row gives the slack after repair
(TNS of the repaired endpoints as the repair reports it). Tiles A to D have 16 test patterns and the RTL of their day (tile placement
record). Tile E has 8 patterns, the count that the Sizes section of the design
specification chose. Top 1 used the views of tile D and the top RTL before its
select copies (top first route record). Top 2 used the views of tile E, the top
RTL with its select copies, and the SRAMs turned in four rows of four; its
global route was run by hand without pin access, because the flow's pin access
stopped on a turned SRAM (DRT-0073). Top 3 stands the SRAMs upright again in
one row of sixteen, which clears pin access, and its global route converges.

Records
-------

* sdfec_tile_placement.rst: SLVT in synthesis, setup repair after detailed
  placement, and the tile's size against the plan.
* sdfec_tile_first_route.rst: the tile's clock tree, its hold repair against
  ideal-clock port budgets, and its first global route.
* sdfec_top_first_route.rst: the first placement, clock tree and global route
  of the top, and the center's overflow.
* sdfec_top_second_route.rst: the SRAMs turned in four rows of four, and what
  that did to timing and overflow.
* sdfec_top_third_route.rst: why turned SRAMs have no pin access, one row of
  sixteen upright SRAMs, and the first global route without overflow.
* sdfec_tile_first_pass.rst: hold repair and the scan chains, the tile's two
  runs to GDS, and its sign-off.
* sdfec_top_clock_tree.rst: what the tree builder did at the top, the tiles'
  own clock trunk, hold buffers and the center's congestion.
* sdfec_top_first_pass.rst: the top's route and sign-off (runs 9 and 10),
  the drop in the lane column, the SRAMs' leaf buffers and the ECO stage.
* sdfec_top_two_row_center.rst: the revised outline, the taller tile, the
  floorplan grid's drop, and the two-row center's runs up to its first
  global routes, with the overflow map.
* sdfec_top_one_row_closure.rst: the one-row center on the taller tiles, its
  placement, the clock gates' enables and the detailed route of top run 21.
* sdfec_top_input_registers.rst: din registered at the north edge, the grid
  in the SRAM gaps, and top runs 28 and 29.
* sdfec_top_tile_tree.rst: the routed spokes against their estimate, one
  tree over the tile pins, hold on the channel nets, the channel stage's
  guides, and top run 31.
* spares_base.rst: the first base runs with spare groups at both levels,
  the faults that the tile's sign-off found in the spare script, and the
  14-thread routes.
* release_1_0.rst and release_1_1.rst: the two releases, each one make
  signoff on a clean clone, with their timelines, summary lines and
  before-and-after tables.
