Runs
====

One row for each run of the physical flow that was kept or that decided something. Slack is setup slack at SS 0.63 V 100 C with the SDC's 5% derates and 25 ps uncertainty, on ideal clocks and placement estimates of the wires. The SRAM views are typical only and the top reads its partitions from abstracts of their placed state, so every figure is an estimate. Hold, overflow and DRC are left blank until the flow reaches the clock tree and routing. From the clock tree on, slack is read on the propagated tree, hold is the worst hold slack at FF, and the partitions' figures come from one session with SS, TT and FF loaded, on the flow's own extraction once routed. Until db3fbe1 that extraction annotated only one of the three corners, so the routed rows before it read SS setup far too well (the bank's worst path +139 ps against -16.1 ps at sign-off). The sign-off row gives the sign-off run's own figures (its extraction, each corner alone).

============================ ======== ================== ======== ========== ====== ======== ======== ============= ===============================
run                          level    stage reached      WNS ps   TNS ps     hold   overflow DRC      cell area um2 record
============================ ======== ================== ======== ========== ====== ======== ======== ============= ===============================
sig placement, first         ddf_sig  global placement   crashed  crashed                                           ddf_sig_place_crash.rst
sig placement                ddf_sig  detailed placement +17.2    0                                   2280.2        ddf_sig_place_crash.rst
bank placement               ddf_bank detailed placement +65.3    0                                   475.0
bank CI stop                 ddf_bank legalized global   +65.3    0                                   475.0
top grid, first              ddf_top  power grid         failed                                                     ddf_top_pdn_reserved_tracks.rst
top placement, first         ddf_top  detailed placement -171.7   -116,717.6                          4448.8        ddf_top_place.rst
top placement, second        ddf_top  detailed placement -183.0   -138,133.0                          4472.7        ddf_top_place.rst
top placement, committed SDC ddf_top  detailed placement -183.0   -138,133.0                          4472.7        ddf_top_place.rst
first synthesis              ddf_bank synthesis                                                       385.7         synthesis_first.rst
first synthesis              ddf_sig  synthesis                                                       2066.9        synthesis_first.rst
second synthesis             ddf_top  synthesis                                                       3554.4        synthesis_first.rst
top placement, RTL fix       ddf_top  detailed placement -0.05    -0.05                               4369.8        ddf_top_place_rtl_fix.rst
bank clock tree              ddf_bank clock tree         0.0      0          10.1                     533.4         ddf_bank_route_congestion.rst
bank global route, first     ddf_bank global route                                  148               559.5         ddf_bank_route_congestion.rst
bank global route            ddf_bank global route                                  17                533.4         ddf_bank_route_congestion.rst
sig clock tree               ddf_sig  clock tree         0.0      0          9.5                      2366.2        ddf_sig_route.rst
sig global route             ddf_sig  global route       -4.2     -7.1       -34    0                 2366.2        ddf_sig_route.rst
top placement, hooks kept    ddf_top  detailed placement -23.8    -232.8                              4386.8        ddf_top_place_rtl_fix.rst
bank routed, first           ddf_bank detailed route     0.0      0          -8.7   0        DRT-0255               partitions_route.rst
bank routed, band 4.2 um     ddf_bank detailed route     0.0      0          -8.7   0        0                      partitions_route.rst
bank ECO on routed db        ddf_bank detailed route                                         505 open               partitions_route.rst
bank final, hold margin 20   ddf_bank GDS                0.0      0          -8.5   0        0                      partitions_route.rst
bank sign-off, full          ddf_bank signoff OPEN       -15.5    -15.5      +10.1  0        0        527.8         partitions_route.rst
sig fresh route, 30 rounds   ddf_sig  global route                                  164                             partitions_route.rst
bank GR, scan_en buffered    ddf_bank global route                                  120                             partitions_route.rst
bank fresh route, M5-M6 full ddf_bank global route                                  54                              partitions_route.rst
bank routed, M6 pairs 5.4 um ddf_bank GDS                0.0      0          +5.7   0        0                      partitions_route.rst
bank sign-off, before swaps  ddf_bank signoff FAIL       -16.1    -16.1      +4.9   0        0        556.5         partitions_route.rst
bank sign-off, swaps         ddf_bank signoff PASS       +13.4    0          +4.9   0        0        556.5         partitions_route.rst
top placement, 8.64 um edges ddf_top  detailed placement -1.1     -1.6                                4746.2        ddf_top_route.rst
top tree, useful skew        ddf_top  clock tree         -16.5    -157.7     -31.6                                  ddf_top_route.rst
top tree, skew held off      ddf_top  clock tree         -31.6    -4,656.3   +9.9                                   ddf_top_route.rst
top global route             ddf_top  global route                                  4046                            ddf_top_route.rst
top placement, 10.8 um edges ddf_top  detailed placement -14.2    -179.2                                            ddf_top_route.rst
top tree, 10.8 um edges      ddf_top  clock tree         -1.3     -8.0       -39.1                                  ddf_top_route.rst
top GR, 10.8 um edges        ddf_top  global route       -19.4    -127.6     -25.0  0                               ddf_top_route.rst
top fresh GR, route stage    ddf_top  global route       -438.4   -8,637.5   -95.2  0                               ddf_top_route.rst
top last repair              ddf_top  global route                                  GRT-0116                        ddf_top_route.rst
sig route, 12-pass cap       ddf_sig  detailed route                                0        292                    ddf_sig_escape_band.rst
sig GR, band rows removed    ddf_sig  global route       0.0      0          +10.1  0                               ddf_sig_escape_band.rst
sig routed, band rows out    ddf_sig  GDS                0.0      0          -2.9   0        0                      ddf_sig_escape_band.rst
sig sign-off, full           ddf_sig  signoff FAIL       +8.1     0          -2.9   0        0        2423.7        ddf_sig_escape_band.rst
top tree, routed views       ddf_top  clock tree         -5.3     -29.9      -18.0                                  ddf_top_route.rst
top GR, tree buffer resized  ddf_top  global route       failed                                                     ddf_top_route.rst
top GR, routed views         ddf_top  global route       -22.9    -2,133.0   -27.2  0                               ddf_top_route.rst
top fresh GR, routed views   ddf_top  global route       -260.1   -15,961.6  -58.7  0                               ddf_top_route.rst
sig ECO trial, scratch       ddf_sig  detailed route                                         373 open               ddf_sig_eco.rst
top routed, three passes     ddf_top  GDS                -373.8   -11,805.2  -121.7 0        16,124                 ddf_top_route.rst
top sign-off, full           ddf_top  signoff FAIL       -373.8              -82.2  0        16,124                 ddf_top_route.rst
flat timing, first GDS set   all      flat sta, SS       -574.3   -16,012.4  -66.4                                   second_pass.rst
bank second pass, final      ddf_bank GDS                0.0      0          +17.0  0        0                      second_pass.rst
bank sign-off, second pass   ddf_bank signoff PASS       +5.9     0          +17.0  0        0        564.1         second_pass.rst
sig fresh GR, second pass    ddf_sig  global route       0.0      0          -24.7  0                               second_pass.rst
sig last repair, two rounds  ddf_sig  global route       0.0      0          +15.0  0                               second_pass.rst
top tree, second pass        ddf_top  clock tree         -5.3     -29.9      -18.0                                  second_pass.rst
top GR, second pass          ddf_top  global route       -42.3    -6,775.6   -41.3  0                               second_pass.rst
top fresh GR, second pass    ddf_top  global route       -219.0   -29,576.2  -43.1  0                               second_pass.rst
top last repair              ddf_top  global route       GRT-0228                                                   second_pass.rst
top port-register trial      ddf_top  global route       EST-0104                                                   second_pass.rst
top routed, second pass      ddf_top  GDS                -260.8   -11,270.4  -72.5  0        15,943                 second_pass.rst
top sign-off, second pass    ddf_top  signoff FAIL       -260.8              -52.8  0        15,943                 second_pass.rst
sig routed, second pass      ddf_sig  detailed route                                0        3 open                 second_pass.rst
sig ECO clean-up trial       ddf_sig  detailed route                                         199 open               third_pass.rst
sig fresh GR, macro feed     ddf_sig  global route       0.0      0          +9.0   0                               third_pass.rst
sig routed, third pass       ddf_sig  GDS                +13.0    0          +4.7   0        0                      third_pass.rst
sig sign-off, third pass     ddf_sig  signoff PASS       +5.4     0          +6.4   0        0        2471.9        third_pass.rst
bank reruns, third pass      ddf_bank GDS                0.0      0          +17.0  0        0                      third_pass.rst
top tree, third pass         ddf_top  clock tree         -3.3     -4.3       -33.0                                  third_pass.rst
top GR, third pass           ddf_top  global route       -64.1    -6,837.6   -86.7  0                               third_pass.rst
top fresh GR, third pass     ddf_top  global route       -228.5   -84,462.8  -121.2 0                               third_pass.rst
top routed, third pass       ddf_top  GDS                -338.6   -42,882.7  -154.0 0        17,124                 third_pass.rst
top sign-off, third pass     ddf_top  signoff FAIL       -338.6              -116.5 0        17,124                 third_pass.rst
flat timing, third GDS set   all      flat sta, SS       -338.6   -38,371.3  -72.3                                  third_pass.rst
bank rerun, fourth pass      ddf_bank GDS                0.0      0          +17.0  0        0                      fourth_pass.rst
sig rerun, fourth pass       ddf_sig  GDS                +13.0    0          +4.7   0        0                      fourth_pass.rst
bank sign-off, fourth pass   ddf_bank signoff PASS       +5.9     0          +17.0  0        0        564.1         fourth_pass.rst
sig sign-off, fourth pass    ddf_sig  signoff PASS       +5.4     0          +6.4   0        0        2471.9        fourth_pass.rst
top tree on GR, scratch      ddf_top  global route       -263.7   -103,322.8 -162.7 0                               fourth_pass.rst
top tree, fourth pass        ddf_top  clock tree         -111.7   -9,042.2   -27.5                                  fourth_pass.rst
top GR, fourth pass          ddf_top  global route       -15.0    -276.4     -39.2  0                               fourth_pass.rst
top fresh GR, fourth pass    ddf_top  global route       -301.3   -11,471.6  -56.5  0                               fourth_pass.rst
top last repair, rerouted    ddf_top  global route       -308.7   -32,746.1  -30.3  0                               fourth_pass.rst
top routed, fourth pass      ddf_top  GDS                -153.5   -21,983.6  -38.0  0        16,244                 fourth_pass.rst
top sign-off, fourth pass    ddf_top  signoff FAIL       -153.1              -34.8  0        16,244   6052.7        fourth_pass.rst
flat timing, fourth GDS set  all      flat sta, SS       -293.1   -23,820.4  -34.8                                  fourth_pass.rst
top ECO repair, extracted    ddf_top  ECO repair         -10.7    -34.0      +10.1                                  fifth_pass.rst
top ECO, changed nets routed ddf_top  detailed route                                 11       14,641                 fifth_pass.rst
top final on the ECO db      ddf_top  final, extracted   -1,853.7 -856,712.9 +1.8   11       14,641                 fifth_pass.rst
top final rebuilt from route ddf_top  GDS                -153.5   -21,983.6  -38.0  0        16,244                 fifth_pass.rst
bank sign-off, fifth pass    ddf_bank signoff PASS       +5.9     0          +17.0  0        0        564.1         fifth_pass.rst
sig sign-off, fifth pass     ddf_sig  signoff PASS       +5.4     0          +6.4   0        0        2471.9        fifth_pass.rst
top sign-off, fifth pass     ddf_top  signoff OPEN       -153.1              -34.8  0        16,244   6052.7        fifth_pass.rst
top route, kept guides       ddf_top  detailed route                                 0        19,000                 sixth_pass.rst
top final on kept guides     ddf_top  final, extracted   -376.7   -9,619.5   -61.6  0        19,000                 sixth_pass.rst
top routed, seven passes     ddf_top  GDS                -156.6   -23,218.2  -36.8  0        6,542                  sixth_pass.rst
top sign-off, sixth pass     ddf_top  signoff OPEN       -155.7              -33.3  0        6,542    6052.7        sixth_pass.rst
top ECO, hold alone          ddf_top  detailed route     -404.2   -111,164.1 +10.1  0        6,968                  seventh_pass.rst
top final, hold ECO          ddf_top  GDS                -155.6   -22,831.0  +0.3   0        6,968                  seventh_pass.rst
top ECO, hold and SE slew    ddf_top  detailed route     -404.2   -111,142.3 +10.1  0        7,181                  seventh_pass.rst
top routed, seventh pass     ddf_top  GDS                -156.0   -23,386.1  0.0    0        7,181                  seventh_pass.rst
bank sign-off, seventh pass  ddf_bank signoff PASS       +5.9     0          +17.0  0        0        564.1         seventh_pass.rst
sig sign-off, seventh pass   ddf_sig  signoff PASS       +5.4     0          +6.4   0        0        2471.9        seventh_pass.rst
top sign-off, seventh pass   ddf_top  signoff OPEN       -156.0              +0.05  0        7,181    6105.0        seventh_pass.rst
top tree, views slew limit   ddf_top  clock tree         -172.7   -20,307.3  -52.7                                  eighth_pass.rst
top GR, views slew limit     ddf_top  global route       -83.7    -4,992.5   -58.1  0                               eighth_pass.rst
top routed, clean build      ddf_top  detailed route                                0        6,951                  eighth_pass.rst
top ECO, clean build, first  ddf_top  ECO repair         -387.4   -109,814.0 +10.0           DRT-1231               eighth_pass.rst
top ECO, clean build, again  ddf_top  detailed route     -387.4   -109,814.0 +10.0  0        7,418                  eighth_pass.rst
top final, clean build       ddf_top  GDS                -169.5   -23,037.0  +0.3   0        7,418                  eighth_pass.rst
top GPL, clean build         ddf_top  global placement   -185.0   -4,647.4                                          ninth_pass.rst
top GPL, unit regions        ddf_top  global placement   stopped                                                    ninth_pass.rst
top GPL, seeded units        ddf_top  global placement   stopped                                                    ninth_pass.rst
bank sign-off, ninth pass    ddf_bank signoff PASS       +20.4    0          +13.0  0        0        570.7         ninth_pass.rst
sig sign-off, ninth pass     ddf_sig  signoff PASS       +7.7     0          +9.2   0        0        2503.5        ninth_pass.rst
top placement, ninth pass    ddf_top  detailed placement -0.59    -0.59                                             ninth_pass.rst
top tree, ninth pass         ddf_top  clock tree         stopped                    11,441                          ninth_pass.rst
top GR, partitions as blocks ddf_top  global route                                  6,047                           tenth_pass.rst
top GR, partitions as cores  ddf_top  global route                                  0                               tenth_pass.rst
top GPL, free from seeds     ddf_top  global placement   -69.3    -1,560.2                                          tenth_pass.rst
top tree, tenth pass, first  ddf_top  clock tree         stopped                    1,841                           tenth_pass.rst
top tree, lead 20 ps         ddf_top  clock tree         -1,459.5                   1,841                           tenth_pass.rst
top tree, clock from M4      ddf_top  clock tree         stopped                    1,295                           tenth_pass.rst
top tree, pin access on core ddf_top  clock tree         stopped                    170                             tenth_pass.rst
top tree, trunk first        ddf_top  clock tree         -1,219.2 -991,373.0        815                             eleventh_pass.rst
top GR, M2 0.50 M3 0.30      ddf_top  global route       -854.0   -387,830.3        127                             twelfth_pass.rst
top GR, M2 0.30 M3 0.20      ddf_top  global route       -504.7   -70,104.0         0                               twelfth_pass.rst
top GR, M2-M3 0.15           ddf_top  global route       -582.8   -64,202.7         0                               twelfth_pass.rst
top tree, renamed after DR   ddf_top  clock tree         stopped                    0                               twelfth_pass.rst
top tree, renamed in access  ddf_top  clock tree         stopped                                                    twelfth_pass.rst
top tree, twelfth pass       ddf_top  clock tree         -150.1   -82,212.5  -104.7 0                               twelfth_pass.rst
top global, trunk re-routed  ddf_top  global route       -1,110.3 -752,440.4 -330.8 0                               twelfth_pass.rst
top global, trunk alone      ddf_top  global route       -827.7   -1,492,254 -364.0 0                               thirteenth_pass.rst
top scratch route, one pass  ddf_top  detailed route                                0        14,001                 thirteenth_pass.rst
top placement, wired views   ddf_top  detailed placement -17.8    -45.7                               4867.1        thirteenth_pass.rst
top tree, gated delayed      ddf_top  clock tree         stopped                    0                               thirteenth_pass.rst
top tree, thirteenth pass    ddf_top  clock tree         -123.3   -3,430.3   -121.1 0                               thirteenth_pass.rst
top global, thirteenth pass  ddf_top  global route       -79.4    -366.7     -117.7 0                               thirteenth_pass.rst
top route, fourteenth pass   ddf_top  detailed route     -253.5   -9,794.9   -111.8 0        41                     fourteenth_pass.rst
top ECO, fourteenth pass     ddf_top  detailed route     -443.4   -47,864.1  +10.0  0        631                    fourteenth_pass.rst
top final, fourteenth pass   ddf_top  GDS                -405.8   -9,027.1   +0.8   0        631                    fourteenth_pass.rst
top sign-off, fourteenth     ddf_top  signoff OPEN       -405.8              -7.2   0        632      5916.9        fourteenth_pass.rst
revb respin, old script      ddf_top  detailed route     stopped                    0        DRT-0300               fourteenth_pass.rst
revb respin, fourteenth pass ddf_top  GDS                -405.8   -9,042.1   -14.4  0        635                    fourteenth_pass.rst
============================ ======== ================== ======== ========== ====== ======== ======== ============= ===============================
