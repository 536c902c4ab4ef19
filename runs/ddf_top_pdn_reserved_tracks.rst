ddf_top power grid: M7 straps against the reserved tracks
=========================================================

The top's grid has one-track M7 straps, a VSS and a VDD strap on the two free tracks of one triple, every 14 triples (2.688 um). Every third M7 track is blocked for the chip's buses. The first grid failed ``check_power_grid`` on VSS:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_sig/VSS at location (48.411um, 57.483um).
   [WARNING PSM-0039] Unconnected instance u_bank0/VSS at location (144.801um, 87.453um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Cause
-----

Counting the grid's shapes showed 108 VDD straps on M7 and 13 VSS straps, with 4,452 V6 vias on VDD and 164 on VSS. The straps were 0.048 um east of the intended tracks. ``add_pdn_stripe -offset`` gives the centre of the first strap of the pair, and pdngen starts the pair with VSS, while the script had taken the offset as the left edge of the VDD strap. Each VSS strap then overlapped a reserved track and pdngen dropped it.

With the offset corrected and the blockages in place, pdngen stopped in its channel repair (PDN-0179) in the narrow channels between partitions, because vias beside a blocked track fail its own checks. A test grid without the blockages put both nets exactly on the intended tracks.

Fix
---

* The M7 stripe is written with ``-offset 0.080 -starts_with GROUND``, which puts VSS on the first free track of a triple and VDD on the second.
* The reserved-track blockages are added right after ``pdngen``, and the stage then fails if any supply wire or via on M7 overlaps one. None does.

=========================== ============ ============
ddf_top grid                 before       after
=========================== ============ ============
M7 straps VDD / VSS          108 / 13     108 / 108
V6 vias VDD / VSS            4,452 / 164  4,413 / 4,416
supply shapes on reserved    not checked  0
check_power_grid             VSS fails    both pass
=========================== ============ ============

Not checked yet: the static drop at the bumps listed in ``build/ddf_top/bumps.json``, and DRC of the one-track V6 and V7 vias next to the blocked tracks. Both come with routing.
