====
Runs
====

Each row is a run that decided something. Slack is at the slow corner with
5% derates and the specified uncertainty, ideal clocks before the tree.

======================  ========  ==========  ===========  ==========  =========  ========  =====  ===========  ===========================================
Run (commit)            Level     Stage       WNS ps       TNS ps      Hold ps    Overflow  DRC    Area um2     Note
======================  ========  ==========  ===========  ==========  =========  ========  =====  ===========  ===========================================
first synthesis         aligner   synthesis   +19 (est.)   -           -          -         -      17,987       W = 28, 104,776 cells before clock gating
(150aa71 .. 9942762)                                                                               with macros
W record (d9ff154)      aligner   synthesis   +217 (est.)  -           -          -         -      -            W = 24 gated, 66,620 logic cells;
                                                                                                                runs/w_decision.rst
place (d9ff154)         aligner   global      +99          0           not run    0.19      -      14,037       W = 24, three forward-store macros,
                                  placement                                                        cells        caught by the target check
place (9515bfb)         aligner   global      +80          0           not run    -         -      16,124       W = 26, four forward-store macros; target
                                  placement                                                        cells        check 10,848 passed, 0 failed
place (d9ff154)         engine    global      -14.7        -           not run    -         -      115,183      res_clk +153.7; test_mode to cns_tvalid
                                  placement   core_clk                                             with blocks  max-delay path -205.6 (open)
place (9515bfb)         engine    global      -20.0        -20.0       not run    -         -      126,631      res_clk +133.3; test-control paths now
                                  placement   core_clk                                             with blocks  bounded by max delay, +103.4
bench (5d733bc)         engine    RTL         -            -           -          -         -      -            12 of 12 runs, round 2,308 at W = 24
mutants (95713cd)       both      RTL         -            -           -          -         -      -            22 of 30 caught at each level (pending)
tree A-D (9515bfb)      aligner   clock tree  -            -           -          -         -      -            cascaded gates: 398 to 505 ps of latency,
                                                                                                                runs/clock_tree.rst
cts (054ad4e)           aligner   clock tree  +11.8        0           +8.9       -         -      17,361       10,666 hold buffers, cascaded gates
route (054ad4e)         aligner   detailed    -            -           -          -         -      -            stopped: three subread-buffer pins off
                                  route                                                                         the M4 tracks (DRT-0255)
mutants (14fa915)       both      RTL         -            -           -          -         -      -            30 of 30 / 17 of 20 (partition), 28 of 30 /
                                                                                                                16 of 20 (top); coverage over 98%
place (5e83395)         aligner   global      +101.8       0           not run    -         -      16,158       flat gates, memories on the M4 tracks
                                  placement
cts (586a316)           aligner   clock tree  +14.4        0           +9.7       -         -      16,918       mean latency 382 ps, chains in clock order,
                                                                                                                4,258 hold buffers
grt (586a316)           aligner   global      +5.4         0           +9.9       0         -      16,942       315 more hold buffers
                                  route
cts (586a316)           engine    clock tree  +17.6        0           +9.8       -         -      -            on a view of the partition's tree stage;
                                                                                                                top registers at 717 ps mean
grt (586a316)           engine    global      +23.5        0           +6.2       0         -      127,172      the same view; res_clk skew 37.7 ps
                                  route                                                            with blocks
route (e0747e2)         aligner   detailed    +138         0           -40.8      -         0      -            0 violations after 7 iterations (two
                                  route                                                                         hours); slack from the flow's extraction
signoff (3a8cb64)       aligner   sign-off    +26.5        0           +1.5       -         0      10,853       OPEN: 26 checks pass, clocks pending
                                                                                                                (slew 76 ps); runs/signoff_aligner.rst
grt (e0747e2)           engine    global      +9.9         0           +9.8       0         -      -            on the partition's early views
                                  route
route (017f18f)         engine    detailed    -            -           -          -         3      -            64 iterations, three markers left
                                  route
eco (017f18f)           engine    ECO         +8.1         0           +5.1       -         3      -            routed partition views: -21.0 and -35.8 ps
                                                                                                                before, 357 hold buffers, 16 iterations
signoff (017f18f)       engine    sign-off    -19.0        -140.1      -7.7       -         3      -            FAIL: restitch fault (equiv, rtl, gatesim),
                                                                                                                slew, LVS merge; runs/signoff_engine.rst
cts (8dc5cf2)           aligner   clock tree  +23.2        0           +9.3       -         -      17,071       rebuild from empty; 3,915 hold buffers;
                                                                                                                16 wide leaves named, few pins moved
grt (8dc5cf2)           aligner   global      +19.3        0           +9.3       0         -      -            
                                  route
route (8dc5cf2)         aligner   detailed    +26.6        0           +0.7       -         0      -            2 h 13 min at 8 threads; slack from the
                                  route                                                                         SPEF read back (in session: hold -89.4)
signoff (8dc5cf2)       aligner   sign-off    +26.6        0           -0.2       -         0      10,999       OPEN (recorded): hold at one scan input,
                                                                                                                clock slew 69.7 ps; runs/signoff_aligner.rst
cts (aeaefb5)           engine    clock tree  +47.4        0           +9.9       -         -      -            early gated branches delayed; 874 hold
                                                                                                                buffers (2,036 without)
grt (aeaefb5)           engine    global      +7.8         0           +10.1      0         -      129,083      on the rebuilt partition's early views
                                  route                                                            with blocks
route (f3bb99c)         engine    detailed    -            -           -          -         2      -            1 h 40 min at 8 threads; two M4 spacing
                                  route                                                                         markers at score-bank pins
eco (f3bb99c)           engine    ECO         +20.2        0           -41.9      -         -      -            before repair on the routed views; the
                                                                                                                route stopped on DRT-1231 (a flop's SE pin)
eco (47bd084)           engine    ECO         -            -           -          -         2      -            1,293 hold and 9 slew buffers; nets of
                                                                                                                13,010 neighbouring cells rerouted
signoff (47bd084)       engine    sign-off    met          0           met        -         2      -            unfinished at the stop (rtl, drc); IR
                                                                                                                4.9%, slew 369 ps; runs/signoff_engine.rst
cts (e90b78f)           aligner   clock tree  +23.2        0           -55.9      -         -      -            second rebuild: 16 wide leaves split; hold
                                                                                                                margin 25 ps, 12,267 hold buffers, RSZ-0064
grt (e90b78f)           aligner   global      +17.3        0           +24.7      0         -      17,891       2,813 more hold buffers; 92,532 cells
                                  route
route (e90b78f)         aligner   detailed    -            -           -          -         0      -            1 h 37 min at 8 threads, 0 violations
                                  route
signoff (e90b78f)       aligner   sign-off    +38.7        0           +7.3       -         0      11,801       every check passes but record and two
                                                                                                                stale pending rows (hold, clock slew)
signoff (e90b78f)       aligner   sign-off    +38.7        0           +7.3       -         0      11,801       SIGNOFF PASS, recorded (c04b795)
cts (1044dd7)           engine    clock tree  +18.4        0           +9.6       -         -      129,308      new synthesis (arrays mapped), new mesh;
                                                                                                                1,104 hold buffers; early views
grt (1044dd7)           engine    global      +1.0         0           -33.5      0         -      129,465      routed partition views: -197.6 / -91.8 ps
                                  route                                                            with blocks  before repair; RSZ-0064 left 29 endpoints;
                                                                                                                edit selector's leaves 93 ps of wire delay
route (bf186e3)         engine    detailed    -            -           -          -         2      -            43 min at 14 threads, 64 iterations; the
                                  route                                                                         two score-bank markers again
eco (bf186e3)           engine    ECO         +25.7        0           +15.0      -         2      -            from +8.5 / -20.2 ps on the routed SPEF;
                                                                                                                1,936 cells changed, 22,424 nets rerouted
signoff (bf186e3)       engine    sign-off    +16.1        0           -0.76      -         2      5,460        FAIL, 21 passed: IR 1.64% / 1.83%, rtl,
                                                                                                                slew, levels pass; clocks, crossings open
trial, hold cells       aligner   clock tree  +14.0        0           -22.9      -         -      17,731 with  HB1-HB4xp67 delay cells freed for hold
(e90b78f + edit)                                                                                   macros       repair only (edit not kept): 1,762
                                                                                                                inserted, against 12,267 buffers and -55.9
                                                                                                                ps in the stage of record
trial, hold cells       aligner   global      +2.3         0           +24.5      0         -      17,782 with  against 17,891 um2 and +17.3 / +24.7 ps in
(e90b78f + edit)                  route                                                            macros       the stage of record: 109 um2 less, about
                                                                                                                53.6% by the plan's definition; setup 15 ps
                                                                                                                lower
cts (47c88f8)           engine    clock tree  +48.0        0           +8.7       -         -      -            third synthesis (dd8cd28 hook); leaves over
                                                                                                                35 um cut at the median; 1,170 hold buffers
grt (47c88f8)           engine    global      +9.5         0           +1.5       0         -      129,418      10 CLK pins over 60 ps (152 ps worst);
                                  route                                                            with blocks  score combiner up to 952 ps against a mean
                                                                                                                of 818 ps; runs/clock_tree.rst run A
route (47c88f8)         engine    detailed    -            -           -          -         0      -            25 min at 14 threads; no marker at the
                                  route                                                                         score banks (lower pair 0.384 um down);
                                                                                                                hold -15.8 ps on the routed SPEF; not
                                                                                                                carried on
cts (C, not committed)  engine    clock tree  +31.2        0           +10.0      -         -      129,293      clock judged on a global route: 7 leaves
                                                                                                   with blocks  split, 5 branch edits, 7 chain ends moved;
                                                                                                                1,087 hold buffers
grt (C, not committed)  engine    global      +11.0        0           -16.5      0         -      129,427      2 CLK pins over 60 ps (84 ps) on a leaf
                                  route                                                            with blocks  with a dummy load; arrivals to 896 ps, mean
                                                                                                                803 ps
cts (764aa9e)           engine    clock tree  +47.7        0           +9.9       -         -      129,293      10 leaves split, 6 branch edits, 7 chain
                                                                                                   with blocks  ends moved; 1,119 hold buffers
grt (764aa9e)           engine    global      +8.7         0           -13.3      0         -      -            no CLK pin over 60 ps at the slow corner;
                                  route                                                                         arrivals to 931 ps, mean 803 ps; repair
                                                                                                                left hold endpoints (25 buffers)
route (764aa9e)         engine    detailed    -            -           -          -         0      -            28 min at 14 threads, 0 violations; the
                                  route                                                                         stage's own slack (+167.6 / -91.9) comes
                                                                                                                from an extraction read in its own session,
                                                                                                                which serves one corner only
eco (764aa9e)           engine    ECO         +28.6        0           +15.0      -         0      -            from +0.4 / -22.7 ps on the routed SPEF;
                                                                                                                one net 332 ps of slew after the reroute
quick sign-off          engine    sign-off,   +22.3        0           -6.6       -         0      -            crossings, clocks, routing pass (their rows
(764aa9e)                         5 checks                                                                      stale); hold -6.6 ps at 13 endpoints; slew
                                                                                                                over 320 ps at 4 pins (3 leaf-buffer inputs
                                                                                                                on one trunk, 1 signal)
closure trial (not      engine    ECO on the  +36.8        0           -1.8       -         -      -            extraction with via resistances matched
kept)                             ECO                                                                           sign-off's slews; its reroute found 1.34 M
                                                                                                                violations in the first pass and stopped on
                                                                                                                broken nets (pins without guides); the ECO
                                                                                                                stage takes its fixes instead
signoff (764aa9e)       engine    sign-off    +22.3        0           -6.6       -         0      5,436        FAIL, 25 passed: clocks, crossings, routing
                                                                                                                now pass; structure, constrained fail on 23
                                                                                                                flops in no chain; slack, electrical open;
                                                                                                                runs/signoff_engine.rst
eco trial, 22 ps (not   engine    ECO         -            -           -          -         -      -            4,959 hold buffers and a relieved trunk,
kept)                                                                                                           33,575 nets to route again; incremental
                                                                                                                global route not ended after 30 min,
                                                                                                                stopped
scan (ec9b5ff)          engine    scan        -            -           -          -         -      -            self-pairs skipped: 10 first stages (33
                                                                                                                before, 23 of them a flop paired with
                                                                                                                itself); all 5,471 scan flops in chains
                                                                                                                (checked)
grt (ec9b5ff, not       engine    global      -45.4        -49.2       -65.7      0         -      -            score combiner trunk: 415 to 518 ps at 10
kept)                             route                                                                         leaf-buffer inputs, 235 ps of skew across
                                                                                                                the combiner at the fast corner; hold
                                                                                                                repair stopped (RSZ-0064) on scan paths;
                                                                                                                route stopped after 12 min
cts (de36a6c)           engine    clock tree  +52.8        0           +10.0      -         -      129,295      trunks over 150 ps on the global route cut
                                                                                                   with blocks  in two halves behind buffers (3 rounds, 6
                                                                                                                buffers); 8 leaves split, 6 branch edits;
                                                                                                                1,112 hold buffers
grt (de36a6c)           engine    global      +2.1         0           +5.0       0         -      129,398      1 CLK pin over 60 ps (63.9 ps); no clock
                                  route                                                            with blocks  net over 150 ps; one signal D pin 345.5 ps
                                                                                                                of slew
recover trial (not      aligner   ECO         +20.2        0           +7.3       -         -      -11.6        repair_timing -recover_power 100 on the
kept)                                                                                                           routed partition: 407 cells resized, 11.6
                                                                                                                um2 less of the 22 um2 that 54% needs
route (de36a6c)         engine    detailed    -            -           -          -         0      -            36 min at 14 threads, 0 violations
                                  route
eco (de36a6c, failed    engine    ECO         -5.3         -           +15.0      -         -      -            from -18.8 / -16.6 ps on the via-resistance
twice)                                                                                                          extraction; setup repair stopped at link-
                                                                                                                receiver capture registers (RSZ-0062); 876
                                                                                                                hold buffers; the detailed route found
                                                                                                                broken nets and pins without guides and
                                                                                                                stopped on a segmentation fault, with the
                                                                                                                neighbours' wires destroyed after the
                                                                                                                global route and again before it: the
                                                                                                                extraction in the same session had dropped
                                                                                                                the router's patches; moved to a session of
                                                                                                                its own (8499686)
eco (8499686)           engine    ECO         -7.8         -7.8        -7.2       -         0      -            via-resistance extraction in its own
                                                                                                                session: 876 hold buffers, 18,897 nets
                                                                                                                rerouted to 0 violations; the SDC was read
                                                                                                                before the parasitics, so port paths read
                                                                                                                far from sign-off
quick sign-off          engine    sign-off,   +49.2        0           -27.4      -         -      -            electrical, structure, constrained, clocks,
(8499686)                         6 checks                                                                      crossings pass; hold -27.4 ps (SS) at 4 to
                                                                                                                6 endpoints from scan_in ports to chain-
                                                                                                                first flops (length_last[120],
                                                                                                                live_sums[144])
eco (c97279b)           engine    ECO         -22.6        -37.5       +0.9       -         0      -            SDC read again after the via-resistance
                                                                                                                parasitics: before repair -0.4 / -26.3 ps
                                                                                                                (port paths now as sign-off reads them);
                                                                                                                916 hold buffers; setup lost at two
                                                                                                                lnk_data port paths
quick sign-off          engine    sign-off,   -21.5        -35.4       +0.9       -         -      -            matches the ECO's own figures; hold,
(c97279b)                         6 checks                                                                      electrical, structure, constrained, clocks,
                                                                                                                crossings pass; setup -21.5 ps at 2
                                                                                                                endpoints, lnk_data[3] to
                                                                                                                u_link_receiver/capture_data[3]
eco, stopped            engine    ECO         -            -           -          -         -      -            changed nets given the global route as
(b88836b~)                                                                                                      parasitics source: repair_design stopped
                                                                                                                (RSZ-0074) on a net whose incremental route
                                                                                                                reached one of its three pins
eco (b88836b)           engine    ECO         +30.8        0           +0.25      -         0      -            changed nets take placement estimates (they
                                                                                                                had no wire, EST-0027), setup repaired
                                                                                                                again after hold: 813 hold buffers, 18,712
                                                                                                                nets rerouted to 0 violations
quick sign-off          engine    sign-off,   +39.1        0           +0.26      -         -      -            slack, electrical, structure, constrained,
(b88836b)                         6 checks                                                                      clocks, crossings pass
sign-off, recorded      engine    sign-off    +39.1        0           +0.26      -         0      5,381        SIGNOFF FAIL, 28 passed; lvs: net7200
(b88836b)                                                                                                       shorts to u_aligner2's metal, on a strip
                                                                                                                that the early abstract left free and the
                                                                                                                routed one obstructs
eco (dee9db0)           engine    ECO         +28.5        0           -0.14      -         0      -            routed abstract's extra obstructions as top
                                                                                                                obstructions (24 strips of 0.45 um), 6 nets
                                                                                                                on them routed again with the 18,715
                                                                                                                others; hold -0.14 ps at one endpoint
quick sign-off          engine    sign-off:   -            -           -0.14      -         -      -            lvs (0 shorts) and routing pass with the
(dee9db0)                         slack,                                                                        obstructions; hold -0.14 ps (SS) at
                                  lvs,                                                                          u_aligner2/scr_score[62] to
                                  routing,                                                                      u_score_combiner/score[222], as the ECO
                                  electrical                                                                    read it; led to a closing pass
close pass, failed      engine    ECO,        +25.2        0           -1.42      -         2,298  -            on the first pass's extracted route: 12
(b3792a1)                         second                                                                        slew buffers, 2 hold buffers, 1,054 nets
                                  pass                                                                          rerouted; a pin without access point
                                                                                                                (DRT-1231) stopped the route, and the route
                                                                                                                run again in the session stayed at 2,298
                                                                                                                end-of-line markers; the pass was dropped
eco (4eb8607)           engine    ECO         +24.6        0           -1.29      -         0      -            hold margin 20 ps: 3,470 hold buffers,
                                                                                                                32,073 nets rerouted to 0 violations; hold
                                                                                                                -1.29 ps at u_aligner2/scr_score[45] to
                                                                                                                score[205], a path the ECO did not change:
                                                                                                                its nets were rerouted as neighbours and
                                                                                                                lost 19 ps of wire delay (hold7695's load
                                                                                                                17.2 to 13.8 fF)
sign-off, recorded      engine    sign-off    +39.9        0           -1.3       -         0      5,574        SIGNOFF OPEN, 28 passed; slack open at one
(4eb8607)                                                                                                       untouched partition-output path rerouted as
                                                                                                                a neighbour; lvs and drc pass
own flat checks         both      flat STA    -2.6         -2.6        -28.4      -         -      -            flat_timing: hold -28.4 ps at 31 (func,
(4eb8607)                                                                                                       fast), -10.2 ps at 23 (shift); flat_skew:
                                                                                                                core_clk 308.7 ps (limit 100), res_clk 5.6
                                                                                                                ps; 5 min each at 4 jobs
eco (8b02c7a)           engine    ECO         +24.6        0           -1.29      -         0      -            same stage writing eco1.* for the closing
                                                                                                                stage: the same 3,470 hold buffers and
                                                                                                                32,073 rerouted nets, DEF identical to the
                                                                                                                ECO of 4eb8607
close (8b02c7a)         engine    closing     +24.6        0           +10.17     -         0      -            delay buffers ahead of the 4 hold endpoints
                                  ECO                                                                           below 10 ps on the ECO's extraction (7
                                                                                                                BUFx2, every other cell locked, 4 nets
                                                                                                                rerouted; the router mended 110 markers on
                                                                                                                the way, 96 other nets moved a few tracks);
                                                                                                                0 violations, 16 min
quick sign-off          engine    sign-off,   +39.5        0           +10.2      -         0      -            slack, routing, electrical and clocks;
(8b02c7a)                         4 checks                                                                      slack failed only on its pending row
                                                                                                                (nothing failed under it), which was then
                                                                                                                removed; 6 min
sign-off, recorded      engine    sign-off    +39.5        0           +10.2      -         0      5,575        SIGNOFF PASS, 29 passed; hold +10.2 ps (SS)
(8b02c7a)                                                                                                       at u_aligner2/scr_score[5] to score[165];
                                                                                                                lvs, drc, routing clean; ir 1.83%; 266.4
                                                                                                                mW; 33 min at -j 10
own flat checks         both      flat STA    -2.8         -2.8        -20.5      -         -      -            flat_timing: hold -20.5 ps at 28 (func,
(8b02c7a)                                                                                                       fast; worst scan_in[37] to
                                                                                                                slot_distance[8]), -4.0 ps at 19 (shift);
                                                                                                                flat_skew: core_clk 309.2 ps slow, 181.2 ps
                                                                                                                fast (limit 100), res_clk 5.5 ps; scan
                                                                                                                shift 40 of 40 top chains
mutants (4ba8335)       both      RTL         -            -           -          -         -      -            passes24 ends its 24-pass window on an odd
                                                                                                                line count: the window store's blocked-read
                                                                                                                survivor is caught (top control 16 to 17 of
                                                                                                                20, all 28 of 30; partition 30 of 30, 17 of
                                                                                                                20); eight survivors argued unobservable
                                                                                                                (doc/checks.rst); bench 29.1 s on RTL;
                                                                                                                --only runs
eco, trunks (ae201ce)   engine    ECO         +25.3        0           +13.08     -         0      -            7 + 7 delay buffers out of the clock trunks
                                                                                                                above the free registers and the gated
                                                                                                                branches (136.3 and 138.7 ps, slow); 3,025
                                                                                                                hold buffers (3,470 before), 30,170 nets
                                                                                                                rerouted, 0 violations
close (ae201ce)         engine    closing     +25.3        0           +13.18     -         0      -            no hold endpoint under 10 ps, no buffer;
                                  ECO                                                                           the router still mended 97 markers it found
                                                                                                                at its start
quick sign-off, trial   engine    sign-off,   +50.9        0           +13.5      -         0      -            slack, lvs, routing, electrical, clocks
(ae201ce)                         5 checks                                                                      pass, in a separate work tree before the
                                                                                                                results were taken over
sign-off, recorded      engine    sign-off    +50.9        0           +13.5      -         0      5,538        SIGNOFF FAIL, 28 passed: levels found no
(ae201ce), levels                                                                                               partition run on the partition GDS, which
failed                                                                                                          the trial work tree had streamed again
                                                                                                                (same layout, new time stamps)
partition sign-off,     aligner   sign-off    +38.7        0           +7.3       -         0      11,801       SIGNOFF PASS, 27 passed, on the restreamed
recorded again                                                                                                  GDS of the same layout; figures unchanged;
(ae201ce)                                                                                                       15 min at -j 12
sign-off, recorded      engine    sign-off    +50.9        0           +13.5      -         0      5,538        SIGNOFF PASS, 29 passed; hold +13.5 ps (FF,
(ae201ce)                                                                                                       scan_in[35]), +33.5 ps (SS); port skew 33.2
                                                                                                                ps, clock slew 44.1 ps; ir 1.83%; 266.2 mW;
                                                                                                                mutants 28 of 30, 17 of 20; 26 min at -j 12
own flat checks         both      flat STA    +38.3        0           -4.0       -         -      -            flat_timing: hold -4.0 ps at 8 (func, fast;
(ae201ce)                                                                                                       inside u_aligner1), -3.9 ps at 8 (shift);
                                                                                                                flat_skew: core_clk 177.1 ps slow, 151.0 ps
                                                                                                                fast, res_clk 5.2 ps; scan shift 40 of 40
                                                                                                                top chains
floorplan ECO,          engine    ECO         +26.5        0           +10.9      -         0      -            link pins to the notch's vertical edge;
trial (d6d2caf)                                                                                                 261 buffers out, 144 in, none moved; 1,686
                                                                                                                markers after the first pass, 0 after six
                                                                                                                (43 min at 4 threads, 23.1 GB); link hold
                                                                                                                +10.9, setup +192.2 ps; runs/eco.rst
quick sign-off,         engine    sign-off,   +52.8        0           +11.2      -         -      -            lock, frozen (clock tree, ports, logic,
ECO (d6d2caf)                     10 checks                                                                     outline: 0 changes), sdc, slack, clocks,
                                                                                                                electrical pass; hold at lnk_data[53] (FF)
sign-off, ECO           engine    sign-off    +52.8        0           +11.2      -         0      5,517        stopped at 27 min (memory) with 26 passed,
(d6d2caf)                                                                                                       none failed; goals (144 of 859 added or
                                                                                                                moved) and drc (41 min at -j 4) passed in
                                                                                                                runs of their own; mutants, levels, record
                                                                                                                not run
own flat checks,        both      flat STA    +38.3        0           -4.0       -         -      -            as on the base: hold -4.0 ps at 8 inside
ECO (d6d2caf)                                                                                                   u_aligner1, core_clk skew 177.0 ps; eco
                                                                                                                share 0.34%, channels 11.826 um, SLVT 0%
======================  ========  ==========  ===========  ==========  =========  ========  =====  ===========  ===========================================

Slack after the tree is with propagated clocks, and hold is at the fast corner
with 10 ps of margin. "est." marks slack from the synthesized netlist without
wires. The two engine rows ran the top's stage scripts by hand on views of the
partition written from its clock-tree database, to try the top's stages while
the partition was routed.

Mutation check, first clean run
===============================

The first ``signoff run --only mutants`` on the top failed before any mutant
was drawn, because its clean run did not pass: every bench run failed on the
design as Yosys reads it, for example::

    BENCH FAIL window 0a01 beat 0 of 33: got 0ff0000003003000a01,
    expected 0ff0000002003000a01 (at 3548.871 ns)

The same bench passed on the RTL in Verilator, so the two readings of the RTL
differed, and the synthesized netlist would have carried the fault. The
partition read through Yosys failed its own unit bench only on passes with
band shifts. A trace of both readings side by side put the first difference
in the pass control's store of band shifts, whose variable part-select write
was lost, and after that fix the top still failed in every data beat but the
first byte, which led to the same kind of write in the packer's byte lane.
Both were rewritten with one write for each field. Afterwards the unit bench
passed on every pass case and all twelve top runs passed on both readings.

============================  ===================  ==================
Reading of the RTL            Before               After
============================  ===================  ==================
Verilator, RTL                12 of 12             12 of 12
Yosys read, flattened         0 of 12              12 of 12
Partition unit bench, Yosys   4 of 7 pass cases    7 of 7
============================  ===================  ==================
