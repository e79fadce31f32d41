Runs
====

One row per run of the flow that decided something. Slack is at SS with
ideal clocks and estimated wires until the clock tree and routing exist.
Hold is the estimate at FF from the same database. Overflow and DRC columns
stay empty until global and detailed routing run.

=================================== ============ ============ ========== ========== ======== ===== ==============================================
Run                                 Stage        WNS (ps)     TNS (ps)   Hold (ps)  Overflow DRC   Area
=================================== ============ ============ ========== ========== ======== ===== ==============================================
tile, first real RTL                placement    -912.6       -1,924,493 -10.2      not run  -     141.3 x 176.7 um, 56,721 cells, 53.2%
tile, scan_en multicycle            placement    -324.2       -11,645    -12.6      not run  -     141.3 x 176.7 um, 56,913 cells, 52.5%
tile, RTL of 18:17                  placement    -315.6       -22,459    -7.9       not run  -     150.3 x 176.7 um, 64,387 cells, 52.5%
tile, aspect 1.6                    placement    -343.0       -19,908    -13.1      not run  -     128.7 x 206.2 um, 64,390 cells, 52.5%
tile, two-stage basis               placement    -347.1       -18,553    -13.8      not run  -     128.7 x 206.6 um, 64,756 cells, 52.5%
tile, Booth carry-save              placement    -13.6        -164.8     -11.3      not run  -     117.9 x 189.3 um, 44,288 cells, 52.5%
tile, basis RTL, tree               clock tree   -174.1       -10,341    +7.3       -        -     128.7 x 206.6 um, 68,256 cells, 54.1%
tile, basis RTL, GR 0.5             global route -217.6       -20,471    +4.7       0        -     same
tile, basis RTL, GR 0.65            global route -220.3       -21,116    +3.8       0        -     same
tile, basis RTL, routed             route, RC    -61.8        -351       -34.4      0        6     same, filled
tile, Booth RTL, tree               clock tree   +1.5         0          +7.8       -        -     117.9 x 189.3 um, 47,756 cells, 54.2%
tile, Booth RTL, GR                 global route -40.5        -1,731     +4.8       0        -     same
tile, abutted SRAMs                 route, RC    +142.4       0          -20.9      0        6     same, SRAMs of a stack abutted
tile, routed                        route, RC    +135.8       0          -21.2      0        0     same, SRAMs 0.192 um apart, filled
cluster, stand-in abstract          placement    -176.6       -71,949    +10.9 (SS) not run  -     596.2 x 376.7 um, 44,989 top cells, spine 46.5%
cluster, tile views                 placement    -658.6       -156,093   +12.6 (SS) not run  -     546.0 x 431.5 um, 47,353 top cells, spine 55.8%
cluster, stall-free                 placement    -197.8       -55,592    +10.6 (SS) not run  -     514.9 x 418.2 um, 44,323 top cells, spine 40.4%
cluster, port registers             placement    -135.8       -8,453     +11.8 (SS) not run  -     546.0 x 431.5 um, 48,745 top cells, spine 61.2%
cluster, tile branch                clock tree   -233.6       -37,686    -2.3 (FF)  not run  -     546.0 x 431.5 um, tile views from the tile's tree
cluster, global route               global route not reached  -          -          see text -     546.0 x 431.5 um, same database
cluster, scan stitched              placement    -348.1       -118,377   -10.0 (SS) not run  -     546.0 x 431.5 um, 51,319 top cells, spine 68.3%
cluster, 35 um spine                clock tree   -108.0       -4,960     +3.2 (FF)  57,560*  -     502.8 x 414.2 um, 43,957 top cells, spine 37.2%
cluster, GR tile copy               global route -139.8       -          -9.3 (FF)  12,549*  -     same database, new adjustments, tile master copy
cluster, density 0.45               global route -100.4       -          -9.3 (FF)  26,825*  -     44,384 top cells, spine 35.1%
cluster, routed tile views          clock tree   -62.2        -4,941     +4.1 (FF)  not run  -     502.8 x 414.2 um, 44,613 top cells, spine 41.5%
tile, grid trial                    placement    -            -          -          -        -     drop 1.31% -> 0.20% in the own trial, no flow run
tile, new grid                      route, RC    +135.8       0          -21.1      0        0     117.9 x 189.3 um, 49,115 cells, 54.7%, filled
tile, new grid, sign-off            sign-off     -19.8        -73.2      met        0        0     drop 0.50% / 0.58%, 42.9 mW
cluster, 44 um spine                clock tree   -72.6        -8,542     +4.9 (FF)  358 (3)  -     502.8 x 422.8 um, 44,097 top cells, spine 32.1%
cluster, 44 um, M2 0.15             global route -            -          -          6 (15)   -     same database, 16.6 min in the router
tile, clock fixes                   route, RC    +151.4       0          -21.8      0        0     117.9 x 189.3 um, 49,244 cells, 54.8%, filled
tile, clock fixes, signoff          sign-off     +11.5        0          +0.8       0        0     drop 0.398% / 0.531%, 42.9 mW
cluster, 44 um spine, own           clock tree   -85.7        -592       +3.0 (FF)  -        -     502.8 x 422.8 um, 44,089 top cells, spine 32.1%
cluster, 44 um spine, own           global route -142.6       -11,749    -21.3 (FF) 47 (20)  -     same database, M2 0.1, no clock NDRs, 14.5 min
cluster, 44 um spine, own           route        -            -          -          -        -     markers: 68,865 first pass in 45.8 min; stopped for the next run
cluster, brick compares             placement    -4.5         -4.5       -8.8 (SS)  not run  -     502.8 x 422.8 um, 44,354 top cells, spine 32.2%
cluster, brick compares             clock tree   -14.6        -60.0      -47.8 (FF) -        -     same database
cluster, brick compares             global route -79.4        -15,762    -56.6 (FF) 0        -     same database
cluster, brick compares             route        -            -          -          -        6,200 after 7 passes in 5.9 h, not converged at the session's end
tile, rail-end straps               route, RC    +151.4       0          -21.8      0        0     117.9 x 189.3 um, 49,244 cells, 54.8%, filled
tile, rail-end, sign-off            sign-off     +13.4        0          -0.5       0        0     drop 0.346% / 0.342%, 42.9 mW
tile, rail-end straps, ECO          route, RC    +13.4        0          +10.0      0        0     49,263 cells, 19 hold buffers, 38 nets routed again
tile, rail-end at the peak           sign-off     -            -          -          0        0     rebuilt from the committed flow; partial run, final stage: 61.1 mW, drop 0.47% / 0.50%
tile, peak grid                     clock tree   +7.6         0          +12.3      -        -     M5 straps every 3.36 um, 49,301 cells
tile, peak grid                     global route -24.2        -257       +4.9       0        -     same database
tile, peak grid                     route, RC    +14.7        0          +1.7       0        0     49,301 cells, 54.8%, filled; the ECO stopped with DRT-1231
tile, peak grid, sign-off           sign-off     +14.7        0          +1.4       0        0     SIGNOFF PASS, drop 0.35% / 0.33% at 61.2 mW (peak)
tile, ECO, sign-off                 sign-off     met          0          met        0        0     27 groups passed, record failed on its pending row
tile, ECO, sign-off again           sign-off     +13.2        0          +8.3       0        0     SIGNOFF PASS, 27 groups (runs/fge_tile-signoff-eco.txt)
cluster, ECO'd tile views           placement    -12.8        -61.0      -8.8 (SS)  not run  -     502.8 x 422.8 um, 44,367 top cells, spine 32.2%
cluster, ECO'd tile views           clock tree   -14.6        -51.5      -42.4 (FF) -        -     same database
cluster, ECO'd tile views           global route -64.5        -8,052     -47.8 (FF) 0        -     same database; detailed route stopped at its start (DRT-0509)
cluster, spine straps 5.4           global route -84.4        -30,628    -50.1 (FF) 0        -     same placement and tree, spine M5 straps 5.4 um apart
cluster, spine straps 5.4           route        -            -          -          -        -     markers: 47,174 after the first pass in 23.8 min on 12 threads; stopped in the second
cluster, padded placement           placement    -7.4         -9.3       -8.8 (SS)  not run  -     44,733 top cells, spine 32.7%, west third 40% to 54%
cluster, padded placement           clock tree   -10.7        -41.3      +2.9 (FF)  -        -     same database
cluster, padded placement           global route -56.8        -2,618     -20.5 (FF) 0        -     same database
cluster, padded placement           route        -            -          -          -        -     markers: 49,954, 23,547, 21,161 after three passes (85 min, 12 threads), stopped by the stage
cluster, padded placement           final, RC    -127.8       -10,096    -26.3 (FF) -        -     21,161 router markers, 49,272 top cells, filled, GDS with the tile merged; no ECO
cluster, pin bands                  placement    -15.1        -15.1      +7.9 (SS)  not run  -     45,099 top cells, spine 31.6%, pin-band rows 15% to 73%
cluster, pin bands                  clock tree   -7.1         -68.2      +4.5 (FF)  -        -     same database
cluster, pin bands                  global route -51.0        -1,742     -35.5 (FF) 0        -     same database
cluster, pin bands                  route        -            -          -          -        2,518 after five passes (35,183 after the first) in 2 h 2 min, 12 threads
cluster, pin bands                  final, RC    -83.9        -14,142    -61.4 (FF) -        2,518 48,710 top cells, filled, every tile strip landed
cluster, pin bands                  sign-off     -83.9        -14,170    -61.4      -        2,518 drop 1.68% / 1.60%, 367.8 mW; 21 groups passed, DRC 15 rule items fail
cluster, pin bands                  ECO          -            -          -          -        -     stopped in its first router pass (38,547 at half); 11,786 hold buffers
cluster, pin bands                  ECO again    -27.9 est.   -          -          -        13352 stacks redrawn, trunk repeaters, 325 hold buffers; stopped in fill (57 overlaps), no database
cluster, trunk repeaters            placement    -16.7        -19.5      +7.9 (SS)  not run  -     45,105 top cells, spine 31.6%; grid stage with 110 nm M7 pads, six-row spine stacks
cluster, trunk repeaters            clock tree   -4.1         -13.4      -1.9 (FF)  -        -     same database; two trunk repeaters, tile registers -5.1 to -4.2 ps at FF
cluster, trunk repeaters            global route -49.3        -3,174     -12.6 (FF) 0        -     same database; not routed in detail this session
cluster, trunk repeaters            DRC only     -            -          -          -        0     sign-off's DRC on the unrouted layout, 439 windows: no judged error (fge_cluster-drc-grid.txt)
cluster, trunk repeaters            route        -            -          -          -        -     markers: 31,570 and 9,660 after two passes (pin bands: 35,183, 13,280); stopped for the next run
tile, views on wires                views        -            -          -          -        -     insertion 248.1 -> 340.7 ps at SS, 138.1 -> 211.4 ps at FF: the views before had no wire parasitics
cluster, wired tile views           placement    -3.0         -5.5       +7.9 (SS)  not run  -     45,737 top cells, spine 31.8%; synthesis identical to r11's
cluster, wired tile views           clock tree   -17.4        -128.1     -18.4 (FF) -        -     same database; nine BUFx12 stages on the registers' side, tiles -5.7 to -6.7 ps at FF, -31.1 to -32.2 ps at SS
cluster, wired tile views           global route -74.6        -3,999     -32.9 (FF) 0        -     same database
cluster, wired tile views           route        -            -          -          -        1,842 after six passes (33,360 after the first) in 2 h 15 min, 12 threads
cluster, wired tile views           final, RC    -126.1       -10,086    -30.5      -        1,842 52,093 top cells, filled, every tile strip landed, GDS with the tile merged
cluster, wired tile views           sign-off     -126.0       -10,070    -26.7      -        1,838 drop 1.71% / 1.88%, 368.2 mW; 23 groups passed, DRC 11 rule items fail (fge_cluster-signoff.txt)
cluster, port corner                placement    -24.1        -29.9      +7.6 (SS)  not run  -     45,978 top cells, spine 32.3%; west 15 um at 40% for the placer, pins four tracks apart
cluster, port corner                clock tree   -36.8        -121.9     +3.7 (FF)  -        -     same database; hold on HB4xp67: 1,500 cells (r12: 4,812 BUFx2), west-edge rows 41% (r12: 78%)
cluster, port corner                global route -875.3       -563,475   -23.8 (FF) 0        -     same database; scan_en a chain of 103 buffers (7.66 ns against 6.22 ns)
cluster, port corner                route        -            -          -          -        -     markers: 32,421 and 11,248 after two passes, 46 within 10 um of the west edge (r12: 2,249); stopped for r14
cluster, scan enable tree           placement    +1.5         0          +7.6 (SS)  not run  -     45,861 top cells, spine 31.8%; scan_en tree built (167, 21, 3 buffers)
cluster, scan enable tree           clock tree   -16.3        -228.7     +3.5 (FF)  -        -     same database; 1,604 HB4xp67 hold cells, tiles -1.6 to -2.7 ps at FF
cluster, scan enable tree           global route -32.4        -700.5     -18.2 (FF) 0        -     same database
cluster, scan enable tree           route        -            -          -          -        376   after ten passes (30,435 after the first) in 2 h 1 min, 12 threads; none beside the west ports
cluster, scan enable tree           final, RC    -60.3        -2,062     -7.1       -        376   48,961 top cells, filled, every tile strip landed, GDS with the tile merged; no ECO
cluster, scan enable tree           sign-off     -60.3        -2,059     -4.1       -        376   drop 1.70% / 1.73%, 367.6 mW; 24 groups passed, DRC 118 errors in 10 rule items, LVS 48 shorts (fge_cluster-signoff-r14.txt)
cluster, scan enable tree           ECO          -56.1 est.   -          +5.0 est.  -        -     stopped after two router passes (52,471 and 16,682 markers) for r16
cluster, padded legalizer           placement    -9.7         -15.2      +7.8 (SS)  not run  -     45,860 top cells, spine 31.8%; a site of padding on each side in legalization
cluster, padded legalizer           clock tree   -18.9        -68.1      +3.9 (FF)  -        -     same database; tiles +0.7 to +1.8 ps at FF
cluster, padded legalizer           global route -35.4        -691.0     -19.9 (FF) 0        -     same database; not routed, the padding goes on in r16
cluster, pin-edge straps            placement    +3.8         0          +7.8 (SS)  not run  -     45,936 top cells, spine 31.8%; spine M5 pairs on the tile's strap places, padded legalizer
cluster, pin-edge straps            clock tree   -28.4        -163.8     +3.0 (FF)  -        -     same database; tiles -2.5 to -3.8 ps at FF
cluster, pin-edge straps            global route -57.8        -1,376     -26.8 (FF) 0        -     same database
cluster, pin-edge straps            route        -            -          -          -        214   after ten passes (30,888 after the first) in 1 h 50 min, 12 threads; r14: 376
cluster, pin-edge straps            final, RC    -89.6        -6,096     -11.6      -        214   49,015 top cells, filled, every tile strip landed, GDS with the tile merged; no ECO
cluster, pin-edge straps            sign-off     -89.6        -6,089     -11.6      -        216   drop 1.79% / 1.64%, 367.8 mW; 24 groups passed, DRC 38 errors in 6 rule items, LVS 28 shorts (fge_cluster-signoff-r16.txt)
cluster, strap step 2               placement    -4.2         -4.8       +7.8 (SS)  not run  -     45,944 top cells, spine 31.8%; spine M5 pairs on every second tile strap place
cluster, strap step 2               clock tree   -34.5        -114.9     -14.3 (FF) -        -     same database; tiles -2.6 to -3.6 ps at FF
cluster, strap step 2               global route -65.6        -1,594     -25.1 (FF) 0        -     same database
cluster, strap step 2               route        -            -          -          -        0     after ten passes (27,131 after the first) in 1 h 27 min, 12 threads
cluster, strap step 2               final, RC    -94.7        -8,804     -27.0      -        0     49,046 top cells, filled, every tile strip landed, GDS with the tile merged; no ECO
cluster, strap step 2               sign-off     -94.7        -8,803     -27.0      -        0     routing, DRC (no judged error, 439 of 2,193 windows) and LVS clean; drop 2.14% / 2.34% fails, 367.6 mW; slew 1,507 pins (fge_cluster-signoff.txt)
cluster, strap step 2               ECO          -54.4 est.   -          +5.0 est.  -        -     router stopped in its first pass, DRT-1231 on a kept wire (cluster-route.rst, ECO of r17)
cluster, strap step 2               ECO again    -46.8 est.   -          +5.0 est.  -        -     no trunk step; all wires off before the incremental global route, stopped in it after 48 min
cluster, strap step 2               ECO, third   -46.8 est.   -          +5.0 est.  -        4,216 every net routed from the guides; stopped after six router passes (45,899 after the first), no database
cluster, wide M9                    placement    -46.5        -933.9     +7.8 (SS)  not run  -     48,027 top cells, spine 32.9%; M9 2.0 um on 6.25 um, fanout 24 and 20% slew margin (2,910 buffers)
cluster, wide M9                    clock tree   -37.6        -862.4     +3.9 (FF)  -        -     same database; eight BUFx4 balance stages in a row, 526 hold buffers behind inputs, 119 more
cluster, wide M9                    global route -0.9         -0.9       -0.2 (FF)  0        -     same database, repaired on the global route (from -75.0 / -12.9), routed incrementally
cluster, wide M9                    route        -            -          -          -        238   after ten passes (30,510 after the first) in 1 h 37 min, 12 threads; 99 of them at x 220-240, y 220-230 um
cluster, wide M9                    final, RC    -31.4        -60.7      -3.4 (FF)  -        238   52,218 top cells, filled; partial sign-off: drop 1.73% / 1.91% (passed), slew 49 pins (worst 368 ps), setup -31.3 ps on 11 endpoints
cluster, wide M9                    ECO          -87.3        -7,139     +4.6 (FF)  -        0     wires kept, 1,372 spine jumpers, 574 nets routed again in 12 passes (1 h 6 min); one hold buffer on a shared net broke setup (cluster-route.rst, ECO of r18)
cluster, wide M9                    ECO, part    -87.5        -7,142     +4.6       -        0     partial sign-off: routing, LVS, power (367.7 mW) and drop 1.60% / 1.47% passed; setup (366 endpoints) and slew (12 pins) failed
cluster, wide M9                    ECO, second  -80.2        -170.6     +5.1 (FF)  -        0     make cluster-eco2 on the ECO stage: 62 nets routed again in six passes; rst_n's east paths through a net routed long by the first round
cluster, wide M9                    ECO, third   -65.0        -153.7     -0.4 (FF)  -        0     make cluster-eco3: 97 detoured nets and the changes routed from a global route of the unrouted nets; slew met; port skew fails
cluster, wide M9                    sign-off     -64.1        -151.0     -0.2       -        0     third round: 27 groups passed (DRC, LVS, routing, drop, power, electrical among them); slack, clocks (port skew) fail (fge_cluster-signoff-r18-eco3.txt)
cluster, wide M9                    ECO, fourth  -39.1        -71.0      +5.1 (FF)  -        0     make cluster-eco4: buffers beside far-driving logic, a repeater on net5274, useful skew on two registers; partial sign-off -38.9 ps, port skew fails
cluster, wide M9                    ECO, fifth   -18.0        -19.3      +5.2 (FF)  -        0     make cluster-eco5: an OA211x2 moved beside its load, a port register to another leaf, 22 clock buffers of skew; 138 nets routed in eight passes
cluster, wide M9                    ECO 5, part  -17.8        -19.1      +5.2       -        0     partial sign-off: slew 3 pins, port skew 13 of 725 registers (fge_cluster-signoff-r18-eco5.txt)
cluster, wide M9                    ECO, sixth   -0.1         -0.1       +5.1 (FF)  -        0     make cluster-eco6: 18 skew buffers off port registers, rst_n's chain guided on M4, hold15547 a BUFx2; 98 nets routed in six passes
cluster, wide M9                    ECO 6, part  -0.1         -0.1       +5.1       -        0     partial sign-off: electrical passed; port skew 1 of 725 (head_data[0] 0.05 ps over) (fge_cluster-signoff-r18-eco6.txt)
cluster, wide M9                    ECO, 7th     -10.8        -10.8      +4.3 (FF)  -        0     make cluster-eco7: two pin swaps sent an OR3x1's net from 8.8 to 23.7 um; partial sign-off: electrical and clocks passed (fge_cluster-signoff-r18-eco7.txt)
cluster, wide M9                    ECO, 8th     -7.4         -7.4       +5.2 (FF)  -        0     make cluster-eco8: skew on grid_sum2[21]; the upsized OR3x2's nets routed again at 40.2 and 31.8 um
cluster, wide M9                    ECO, 9th     +8.8         0          +5.2 (FF)  -        0     make cluster-eco9 (sign stage): skew on grid_sum2[22], a port hold buffer made a BUFx2; 7 nets routed in two passes
cluster, wide M9                    sign-off     +9.6         0          +5.2       -        0     ninth round: SIGNOFF PASS, 29 groups; drop 1.60% / 1.47%, 367.7 mW; flat timing -11.5 ps (fge_cluster-signoff-r18-eco9.txt)
cluster, peak grid                  placement    -36.4        -438.8     +7.8 (SS)  not run  -     47,911 top cells, spine 32.8%; tile of run "tile, peak grid", spine M5 straps every 10.08 um
cluster, peak grid                  clock tree   -32.1        -297.6     +4.6 (FF)  -        -     same database; tile registers 36.4 to 37.3 ps before the top's mean at SS
cluster, peak grid                  global route -7.4         -23.5      +2.8 (FF)  0        -     same database, repaired on the global route (from -92.4 / -24.5)
cluster, peak grid                  route        -            -          -          -        563   after ten passes (29,520 after the first) in 1 h 29 min, 12 threads (r18: 238)
cluster, peak grid                  final, RC    -63.1        -954.3     -5.6 (FF)  -        563   52,319 top cells; flat at SS: setup -63.1 ps, hold -11.0 ps (tile outputs); signed stage (cluster-route.rst, Run "cluster, peak grid")
cluster, peak grid                  sign-off     -63.1        -954.7     -5.6       -        563   final stage: SIGNOFF FAIL, 24 groups passed; drop 1.94% / 1.51% at 518.2 mW (peak); DRC 74, LVS 70 shorts, slew 13 pins (fge_cluster-signoff-peak.txt)
cluster, peak grid                  ECO          -101.0       -25,441    -38.7 (FF) -        18810 948 nets routed again at the tile view margins; router stuck after 15 passes (30,672 after the first); two DRT-1231 restarts
tile, peak grid, again              sign-off     +14.7        0          +1.4       0        0     SIGNOFF PASS again on 28 December (commit b5ae0b7), same figures
cluster, pin delays                 placement    +0.8         0          +8.0 (SS)  not run  -     48,118 top cells, spine 33.1%; idle and busy RTL paths shortened
cluster, pin delays                 clock tree   -37.1        -1,557.4   +5.0 (FF)  -        -     same database; 527 port and 1,623 tile-output hold delays
cluster, pin delays                 global route -7.9         -128.4     +9.0 (FF)  0        -     same database, view margins, 103 useful-skew buffers
cluster, pin delays                 route        -            -          -          -        13    after 25 passes (30,670 after the first) in 3 h 23 min, 12 threads; 12 at the channel east of tile 0
cluster, pin delays                 final, RC    -80.1        -1,958.0   +5.3 (FF)  -        13    52,640 top cells; worst the distributor's scale sums by that channel
cluster, pin delays                 sign-off     -80.1        -1,956     met        -        13    SIGNOFF FAIL, 23 groups passed; drop 2.12% / VSS passed at 518.4 mW (peak); DRC 2, LVS 6 shorts, slew 6 pins (runs/fge_cluster-signoff-pin-delays.txt)
cluster, pin delays                 ECO trial    -58.5        -4,429.2   +5.9 (FF)  -        0     copy in a separate work tree, eight threads; 405 nets routed again in 8 passes
cluster, held port regs             placement    -17.7        -342.7     +8.0 (SS)  not run  -     46,543 top cells; 4,664 port registers held through the second global placement
cluster, held port regs             clock tree   -22.5        -838.5     +5.0 (FF)  -        -     same database
cluster, held port regs             global route -25.9        -47.7      +10.0 (FF) 0        -     same database, no buffer removal in the repair (GRT-0228)
cluster, held port regs             route        -            -          -          -        0     after 6 passes (21,643 after the first) in 33 min, 12 threads
cluster, held port regs             final, RC    -58.1        -640.1     -6.9 (FF)  -        0     51,669 top cells; port hold delay on grid_in_tdest[0]; drop trial 2.08% / 1.60% on the global route database
cluster, held port regs             ECO          -10.5        -19.7      +5.4 (FF)  -        0     170 nets routed again; hold delays on atom_in_tdata inputs set the setup
cluster, spine pairs                placement    -11.8        -23.4      +8.0 (SS)  not run  -     46,534 top cells; twelve extra spine M5 pairs
cluster, spine pairs                clock tree   -53.1        -1,306.2   +5.1 (FF)  -        -     same database
cluster, spine pairs                global route +10.2        0          +10.0 (FF) 0        -     same database; drop trial 1.87% / 1.48%
cluster, spine pairs                route        -            -          -          -        0     after 8 passes (21,045 after the first) in 37 min, 12 threads
cluster, spine pairs                final, RC    -27.1        -365.5     +2.1 (FF)  -        0     51,671 top cells
cluster, spine pairs                ECO          +2.3         0          +1.8 (FF)  -        0     136 nets routed again; the signed stage
cluster, spine pairs                sign-off     +2.4         0          +1.8       -        0     SIGNOFF PASS; drop 1.88% / 1.47% at 517.7 mW (peak) (runs/fge_cluster-signoff-spine-pairs.txt)
tile clock trial, sibling_split     clock tree   +7.6         0          +12.3 (FF) -        -     skew 62.2 ps at SS on placement parasitics, signed stage 81.2 ps (tile-clock-trials.rst)
tile clock trial, ungated_delay     clock tree   +1.8         0          +12.8 (FF) -        -     skew 45.6 ps
tile clock trial, branch_delay      clock tree   +16.7        0          +12.8 (FF) -        -     skew 38.8 ps, ten BUFx12 ahead of the early branches
tile clock trial, branch_delay      global route -15.8        -218.2     +6.3 (FF)  0        -     skew 41.7 ps, latest arrival 406.9 ps (signed run: 83.4 ps, -24.2 ps setup)
cluster clock trial, balanced_split clock tree   -32.1        -414.4     +5.1 (FF)  -        -     skew 38.3 ps (M5 estimate), 66.4 ps (RC estimate); signed stage 38.5 / 45.2 ps (cluster-clock-trials.rst)
cluster clock trial, leaf_sizing    clock tree   -52.0        -1,566.6   +5.1 (FF)  -        -     skew 31.2 / 41.7 ps; 61 leaf and last-level buffers sized up
cluster clock trial, leaf_sizing    global route -0.8         -1.3       +10.0 (FF) 0        -     same clock netlist
cluster clock trial, strong_tree    clock tree   -28.4        -1,130.1   +5.0 (FF)  -        -     skew 61.4 / 135.1 ps, insertion 733.2 ps
tile, clean rebuild                 sign-off     +14.7        0          +1.4       -        0     make signoff at 840c99e: the layout of run "tile, peak grid" byte for byte; SIGNOFF PASS (clean-rebuild.rst)
cluster, clean rebuild              placement    -5.2         -5.2       +8.0 (SS)  not run  -     46,596 top cells; 58 port registers set down in another order than in run "cluster, spine pairs"
cluster, clean rebuild              clock tree   -17.2        -446.2     +5.1 (FF)  -        -     same database
cluster, clean rebuild              global route -0.1         -0.1       +8.7 (FF)  0        -     same database
cluster, clean rebuild              route        -            -          -          -        0     after 8 passes (22,481 after the first) in 45 min, 12 threads
cluster, clean rebuild              final, RC    -15.0        -150.0     +0.9 (FF)  -        0     51,912 top cells
cluster, clean rebuild              ECO          -13.1        -104.8     -3.5 (FF)  -        0     137 nets routed again; the stage that make signoff signs
cluster, clean rebuild              sign-off     -13.1        -104.8     -3.5       -        0     SIGNOFF FAIL on slack alone; drop 1.94% / 1.38% at 518.1 mW (fge_cluster-signoff-clean-rebuild.txt)
cluster, clean rebuild              ECO, second  -2.1         -4.3       +5.5 (FF)  -        0     make cluster CLUSTER_SIGN_STAGE=eco3 on a copy of the build folder: 6 nets routed again
cluster, clean rebuild              ECO, third   +2.8         0          +5.5 (FF)  -        0     2 nets routed again
cluster, clean rebuild              sign-off     +2.5         0          +5.5       -        0     third round: SIGNOFF PASS, 28 groups; drop 1.94% / 1.38% at 518.1 mW; flat timing passes (fge_cluster-signoff-clean-rebuild-eco3.txt)
tile, closure rounds                sign-off     +14.7        0          +1.4       -        0     make signoff at d394a62: the layout of run "tile, peak grid" byte for byte again; SIGNOFF PASS (closure-rounds.rst)
cluster, closure rounds             placement    -13.4        -79.0      +8.0 (SS)  not run  -     46,570 top cells; port registers set down in name order (f8a38cb)
cluster, closure rounds             clock tree   -42.3        -1,825.9   +5.0 (FF)  -        -     same database
cluster, closure rounds             global route -26.5        -86.1      +10.0 (FF) 0        -     HB4xp67 port hold delay behind grid_in_tdest[1], six loads
cluster, closure rounds             route        -            -          -          -        0     after 7 passes in 34 min, 12 threads
cluster, closure rounds             final, RC    -67.7        -828.8     +0.1 (FF)  -        0     51,549 top cells; the port hold delay takes 233 ps at SS
cluster, closure rounds             ECO          -11.4        -29.4      -5.7 (FF)  -        0     210 nets routed again; port hold delay taken out
cluster, closure rounds             ECO, second  -58.5        -657.9     +5.3 (FF)  -        0     22 nets; the same port hold delay put back
cluster, closure rounds             ECO, third   +0.5         0          +4.7 (FF)  -        0     10 nets; the port hold delay made a BUFx2; the round that make cluster-closed named
cluster, closure rounds             sign-off     +0.5         0          +4.6       -        0     SIGNOFF FAIL on the stale pending row alone; drop 1.93% / 1.41% at 517.8 mW; flat timing passes (fge_cluster-signoff-closure-rounds.txt)
cluster, closure rounds             sign-off     +0.5         0          +4.6       -        0     signed again at 11a5a09 without the stale row: SIGNOFF PASS, 28 groups (fge_cluster-signoff-closure-rounds-rerun.txt)
=================================== ============ ============ ========== ========== ======== ===== ==============================================

Records:

* Tile placement: the scan enable tree (scan_en timed at the core clock).
* Tile placement: outline and cell count (the tile at 2.5 times its planned
  cells, and the aspect kept at 1.6).
* Tile placement: register paths in the RTL (carry-save multipliers and
  registered selects, setup from -347 ps to -14 ps).
* Cluster placement: the stall-free distributor (setup from -659 ps to
  -198 ps without timing repair).
* Tile to GDS on the frozen RTL: the gap between stacked SRAMs
  (tile-route-booth.rst), and the sign-off of the routed tile
  (fge_tile-signoff.txt).
* Cluster clock tree: the tile branch (cluster-clock-tree.rst).
* Tile drop: the strap pair at the rail ends beside the west SRAMs, and the
  routed ECO for the last port hold miss (tile-route-rail-ends.rst).
* Cluster: the brick match by compares and its routing state; spine
  straps, padded placement, the three-pass route, where its markers sit,
  and the final stage (cluster-route.rst, last sections; sign-off log in
  fge_cluster-signoff-padded.txt, scan flush in fge_cluster-scan-flush.txt).
* Cluster global route: overflow in the spine (cluster-route.rst), first
  in an 18 um spine, then along a 35 um spine with the tiles' own M6 and
  M7 open to the router, then on a 44 um spine.
* Tile grid: the own drop trial (tile-ir-trial.rst), and the tile on the
  new grid with its sign-off (tile-route-grid.rst).
* Cluster drop: the tile abstract's supply pins as landing pads, and the
  own drop trial of the cluster grid (cluster-ir.rst).
* Cluster: pin bands along the tiles' pin edges and port buffers, and the
  route of run "cluster, pin bands" (cluster-route.rst, Pin bands), the
  sign-off run of its final stage (fge_cluster-signoff.txt) and the
  project's checks on it (fge_cluster-checks.txt).
* Cluster clock: the unbuffered trunk from the clock port to the tiles'
  branch, its repeaters in the tree stage (run "cluster, trunk repeaters",
  r11) and in the ECO stage of run "cluster, pin bands"
  (cluster-clock-tree.rst, The trunk from the clock port).
* Cluster: the ECO of run "cluster, pin bands" with the stacks redrawn and
  the trunk buffered, its router passes and the overlaps that stopped it
  (cluster-route.rst, ECO); the grid fixes under sign-off's DRC on run r11
  (fge_cluster-drc-grid.txt); flat timing and the cluster clock figures
  on the routed levels (fge_cluster-checks.txt).
* Tile views: written with no wire parasitics until the views stage read
  its SPEF back; the tile's insertion at SS from 248.1 to 340.7 ps, and the
  top taken again from synthesis on the new views, run "cluster, wired tile
  views" (r12) (cluster-clock-tree.rst, The tile views' wires); its six
  router passes, final stage and whole sign-off run (cluster-route.rst,
  Wired tile views; fge_cluster-signoff.txt) and the project's checks on
  it (fge_cluster-checks.txt).
* Cluster: the port corner (the hold need of the west inputs under 5% OCV,
  hold repair on HB4xp67, room at the west edge, pins four tracks apart),
  run "cluster, port corner" (r13) and the scan enable tree of run
  "cluster, scan enable tree" (r14) (cluster-route.rst, The port corner),
  its ten router passes, final stage and whole sign-off run
  (fge_cluster-signoff.txt); flat timing with the port budgets counted from
  the top's own registers, and the project's checks on r14
  (fge_cluster-checks.txt).
* Cluster: the router's last markers on the spine's strap pairs; the
  pairs on the tile's strap places and the padded legalizer, run "cluster,
  pin-edge straps" (r16), with its route, final stage and whole sign-off
  run (fge_cluster-signoff-r16.txt); a pair on every second place, run
  "cluster, strap step 2" (r17), the first route of the top with no marker
  (cluster-route.rst, Packed patches, Straps on the pin edge, Strap
  stacks); the ECO of r14 stopped for r16 (cluster-route.rst, ECO of r14,
  stopped).
* Cluster: the whole sign-off of r17's final stage, clean in routing, DRC
  and LVS, with the drop over the limit on the halved strap pairs
  (fge_cluster-signoff.txt, cluster-ir.rst, Strap pairs on every second
  place); the ECO stage's DRT-1231 on a kept wire, its trunk step on a
  buffered trunk, and its stopped route (cluster-route.rst, ECO of r17).

Overflow marked * is the router's after its first pass and one extra
iteration; a number in parentheses gives the extra iterations instead. The
"44 um spine" rows rest on the tile abstract of the new grid, identical to
the routed tile's, and on the timing views of run "tile, routed". The
sign-off row of a level gives the sign-off's own slack at SS, hold at FF and
router markers. The three rows "35 um spine", "GR tile copy" and "density 0.45"
rest on timing views of the tile's clock-tree database; the last row on the
routed tile's views.

* Tile clock tree and routing (SRAM clock tap, layer adjustments, the SRAM
  joint spacing markers).
* Cluster placement: scan flops and chains at the top (cluster-place-scan.rst).

The first cluster row rests on an abstract of an earlier placed tile, 141.3
um wide, written outside the flow, and paths into and out of the tiles were
not timed in it. The second uses the flow's own views of the placed tile
(``make tile-views``), so its slack includes the tile pins. Its worst paths
all start at the distributor's brick-match register ``hit4`` and end at the
transform pipeline's enabled registers: the distributor's stall reaches
every register of the pipeline through a buffer tree with 300 ps slews. The
cluster placement runs ``repair_design`` only, no timing repair, and the
stall needs to be pipelined or the pipeline made stall-free in the RTL.

The row "cluster, port registers" moves the 3,754 spine registers that face
a tile pin against that pin before legalization (a mean 7.1 um away, at
most 25.2 um) and adds ``repair_timing`` at placement, which takes the
stall paths from -658.6 ps to -135.8 ps. The clock tree and global route
rows use timing views written from the tile's clock-tree database, as the
routed tile did not exist yet, so their figures are estimates.
The "basis RTL" rows are the two-stage basis tile of 128.7 x 206.6 um,
timed on M5 wire RC up to global routing and then on extracted parasitics.

Pictures: the placed tile of the run "tile, aspect 1.6"
(``fge_tile_place.png``: SRAMs blue, cells grey, M5 straps red, M6 via rows
green), the routed tile of the run "tile, peak grid", its final stage
(``fge_tile_route.png``, same colours) and the cluster placement density of
the run "cluster, tile views" (``fge_cluster_place.png``); the routed top of
the run "cluster, spine pairs", its ECO stage
(``fge_cluster_route.png``).

* Clock trials of both levels on the signed placements (tile-clock-trials.rst,
  cluster-clock-trials.rst).
* Clean rebuild: ``make signoff`` on a fresh clone, the top's placement
  that did not repeat, and the top's later ECO rounds (clean-rebuild.rst).
* Closure rounds: ``make signoff`` on a fresh clone with the top's ECO
  rounds until one closes, and the top's sign-off again without the stale
  pending row (closure-rounds.rst).

Builds outside the plain flow:

* Run "tile, rail-end straps" (r4) was built by ``make tile RUN=r4`` on a
  copy of the synthesized netlist in ``build/fge_tile``, where it was
  unchanged, and the sign-off runs of both levels since then used it
  (``-D tile_out=build/fge_tile/r4``). Its views were later written again
  by the views stage's commands outside ``make``, because its ECO stage's
  stamp was stale. Its final and ECO stamps are stale against
  ``flow/finish.tcl`` and ``flow/eco_round.tcl`` (a procedure split and an
  optional pass bound, which leave its result as it was, and the freeing of
  resized cells in legalization, which its ECO did not run with) and
  against ``flow/final.tcl`` and ``flow/eco.tcl``, whose stage reports now
  read the SPEF back. Its abstract was written again after its sign-off
  run, with the supply strips as pads and pieces of the same metal. The
  tile's sign-off reads its database and GDS, not the abstract.
* Run "cluster, scan enable tree" (r14) ran under ``make`` from its
  floorplan to GDS (``make cluster-final cluster-gds cluster-route-image
  RUN=r14 CLUSTER_SIGN_STAGE=final``, with the tile of r4) on the synthesis
  output of r12's folder, whose stage inputs are the same. Run r13's
  detailed route, stopped after two passes, left no database.
* Run "clean rebuild" ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh
  clone of commit ``840c99e``. Its second and third ECO rounds ran with
  ``make cluster CLUSTER_SIGN_STAGE=eco3`` on a copy of its build folder at
  the same commit, and the third round's sign-off and checks by hand there.
* Run "closure rounds" ran ``make signoff SIGNOFF_ARGS=--record`` on a
  fresh clone of commit ``d394a62``. The top's sign-off of its third ECO
  round ran again in that clone at commit ``11a5a09``, which removes a
  pending row and changes no build input.
