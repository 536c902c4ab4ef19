ddf_sig routing: clock tree and global route
============================================

The signature partition was taken from placement through clock tree synthesis and global routing, with timing repaired at SS, TT and FF in one session.

Clock tree
----------

The two profile macros are hung on the ungated branch of the nearest clock gate with a BUFx4 beside each clock pin, as in the bank. The port's BUFx2 driver first fed the tree's root 50 um away, and the root buffer's input read 74 ps of slew at TT in the first build. A BUFx12 is now placed at the ``clk`` pin ahead of the tree. The insertion delay of the first tree with that buffer set the partition's fixed target of 270 ps at SS.

.. code-block:: text

   clock insertion at SS: 269.1 ps against 270 ps, 1 padding buffers
   setup at SS: WNS 0.0 ps, TNS 0.0 ps
   hold at FF: WNS 9.5 ps, TNS 0.0 ps
   clock at SS: insertion 257.2 to 284.8 ps, mean 270.9 ps, skew 27.6 ps over 1844 flops
   port flops at SS: 755, from -13.7 to +13.3 ps of the mean
   clock-pin slew at TT: worst 42.0 ps at u_profile_low.u_macro/clk over 2045 pins

Global route
------------

Clock nets were first routed on M2 to M6. On those routes the tree came out 30 ps later than its M5 estimate, with 75 ps of skew at SS and 125 ps of slew at TT on a trunk buffer's input. Clock nets are now held to M4 to M6, which brought the skew to 49 ps. The clock-pin slew on global routes stays well above the 42 ps of the tree's estimate, at trunk buffer inputs.

A later run that also freed the kit's delay cells for hold, as the bank does, missed setup by 160 ps on global routes. Hold repair had put ``HB4xp67`` cells on header input nets, and on the routed wire the worst drove 30 fF with a 706 ps edge:

.. code-block:: text

   2   30.3  706.0  381.6 1102.5 ^ hold533/Y (HB4xp67_ASAP7_75t_R)
         713.5   43.2 1145.7 ^ beat0[234]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -160.0   slack (VIOLATED)

The signature partition keeps BUFx2 for hold.

====================================== ============ ============ ============ ============
on global routes, before their repair   clock M2-M6  clock M4-M6  delay cells  kept
====================================== ============ ============ ============ ============
BUFx12 at the clock pin                 no           no           yes          yes
setup WNS at SS                         -16.5 ps     -16.6 ps     -160.0 ps    -4.2 ps
hold WNS at FF                          -36.6 ps     -11.0 ps     -36.1 ps     -33.7 ps
clock skew over the flops at SS         75.0 ps      49.0 ps      60.5 ps      59.4 ps
worst clock-pin slew at TT              125.2 ps     121.4 ps     95.6 ps      78.5 ps
overflow                                0            0            0            0
====================================== ============ ============ ============ ============

Repair on global routes
-----------------------

Repair on the kept run started from -4.2 ps of setup and -33.7 ps of hold at FF. The hold repair's own table ended at +2.0 ps with four buffers, short of the 10 ps margin. That figure was not read again, because the stage was stopped before its next report.

.. code-block:: text

       final |       0 |       4 |            0 |    +1.3% |   2.023 |   0.000 | beat0[55]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The incremental global route that follows the repair then ran for over 20 minutes without finishing and was stopped, so the stage's gate, detailed routing, fill and the GDS were not reached. The whole stage had run 34 minutes by then.

Next
----

* Find why the incremental global route does not finish after the repair. The first full global route took under 3 minutes.
* The tree on global routes is 22 ps later and has twice the skew of its estimate, and the port flops reach +40 ps of the mean at SS, close to the sign-off's limit for port registers (5% of the period). The tree should be estimated with the layers that it is routed on, or its trunks given a routing rule of their own.

Not run: detailed routing, antenna check, fill, the GDS, the routed views and ``signoff run signoff/ddf_sig.toml``. All figures rest on estimated or globally routed wires and on typical-only macro views, so they are estimates.
