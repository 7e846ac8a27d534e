Top power grid
==============

The top takes its supply at five taps per rail on TopMetal2 at the west
edge. In T6 each tap fed a single 10 um TopMetal2 strap. The current
reached the other 77 straps of its net through 2.2 um TopMetal1 straps over
the west strip. T6's static drop was 2.11% on VDD and 1.96% on VSS in the
functional workload, and the top's share is 1.25%.

Cause
-----

The current and voltage maps of T6's sign-off run show that most of the
drop builds in the west strip, before the current reaches the partitions.
Each tap drives 83 to 86 mA into one strap. The TopMetal2 figures below sum
the current times the resistance along a strap, whose current keeps one
direction. The others are node voltages from the maps.

==============================================================  ==============
VDD in T6, functional workload                                  drop (mV)
==============================================================  ==============
tapped strap, tap to the first TopMetal1 strap (38 um)          3.6 to 3.7
tapped strap, tap to the partitions' west edge (333 um)         15.4 to 17.5
cells under the first TopMetal1 strap on a tapped strap         12.4
cells in the west strip                                         16.8 to 22.2
TopMetal2 across the partitions (333 to 1876 um)                2.0 to 4.8
TopVia2 onto a partition pin, largest array                     1.2
partitions' supply nodes                                        23.8 to 25.3
cells in the east strip                                         22.4 to 24.8
==============================================================  ==============

The first TopMetal1 strap takes 16.2 mA from the tapped strap through a
single TopVia2 array of 5 cuts (0.44 ohm), about 7 mV. Of the 25.3 mV at
the worst partition, about 20 mV is lost between the taps and the
partitions' west edge. TopMetal2 across the partitions and the vias onto
their pins add the rest. VSS has the same pattern at slightly lower current.

Grid
----

Two changes carry the supply from the taps to every strap:

- TopMetal1 trunks along the west edge join every TopMetal2 strap to its
  taps. There are two 13 um trunks per net, VSS at 0 and 30 um and VDD at
  15 and 45 um. They form a grid of their own in ``flow/pdn.tcl`` with no
  vias to the rails, so they take no Metal2 to Metal5 tracks. The script
  counts them after ``pdngen``, because ``pdngen`` drops a grid's straps
  without an error when they overlap another grid's straps.
- TopMetal2 straps are 16 um wide instead of 10 um, at the same pitch and
  centres. The tapped straps and the straps over the partitions both
  conduct better.

The 2.2 um TopMetal1 straps and their via stacks keep their T6 places east of
the trunks, with the first at 61.9 um (VDD). Between 20 and 58 um the rails
are fed from that strap over at most 42 um of Metal1. The tap pins remain
the ends of the tapped straps, so they are now 16 um wide and 10 um long.

A first version had four 13 um trunk pairs that reached 118 um. The partitions
then reached 10.4 mV, but the cells under the trunks were the worst points
(11.9 mV on VDD at x = 35 um). Their rails ran up to 117 um from the first VDD
strap. With two pairs the rails are shorter, and the partitions set the
worst drop.

Results
-------

Each database below is a copy of T6's ``6_final.odb`` with every VDD and VSS
special wire and both supply terminals removed. ``flow/pdn.tcl`` then
rebuilt the grid and the taps on it, run through ``make openroad`` with
``RESULTS_DIR`` set to a scratch folder. Placement and signal routing are
T6's. East of 60 um the rebuilt via stacks from the rails are exactly T6's,
so the new grid overlaps no routed wire. The sign-off command ran
``--only power,ir`` on a copy of ``signoff/khojak_phy.toml`` whose
``[files]`` point at that database. Because the run's folder is not
``build/signoff``, it does not find the partition's own sign-off run, so the
copy gives its power (102.64 mW per partition) as ``power.macro_mw``. With
T6's own database this reproduced T6's figures exactly.

==========  ========  ==============  ==============  ==============
workload    net       T6              four pairs      two pairs
==========  ========  ==============  ==============  ==============
functional  VDD       2.112% (25.3)   0.989% (11.9)   0.913% (11.0)
functional  VSS       1.958% (23.5)   0.925% (11.1)   0.808% (9.7)
shift       VDD       1.934% (23.2)   0.809% (9.7)    0.851% (10.2)
shift       VSS       1.801% (21.6)   0.692% (8.3)    0.751% (9.0)
==========  ========  ==============  ==============  ==============

Drops are in percent of 1.2 V, with mV in parentheses. The power was
506.9 mW in the functional workload and 458.4 mW in the shift workload for
every grid. Both T6 rows equal T6's own sign-off figures. With two pairs
the worst points in the functional workload are ``u_lane_pair_1`` on VDD
and an output buffer in the east strip (``output1925``) on VSS. There the
partitions' supply nodes reach 9.8 to 11.0 mV on VDD and 8.7 to 9.6 mV on
VSS, and cells in the west strip at most 8.9 mV on VDD. In the shift
workload the partitions are the worst points on both nets. The four pairs
do slightly better there, as the partitions draw a larger share of the
current in that workload.

``make pdn LEVEL=khojak_phy THREADS=3`` built the grid from T6's synthesis
and floorplan, with the partition's T6 build beside it, and ran only the
pdn stage. T6 was built at THREADS=8, and the thread count is part of every
stage's stamp. So the stamps of the partition's stages and of the top's
synthesis and floorplan were first rewritten for THREADS=3, after a check
that at THREADS=8 they matched this checkout. The grid it built, rails,
vias and taps included, is the same as the one rebuilt on the routed
database.
``check_grid`` and ``check_power_grid`` passed on both nets.
``pdngen`` warns 19 times (PDN-0110) that no TopVia2 fits where a 16 um
TopMetal2 strap overlaps the top 1.4 um of ``u_lane_pair_1``'s TopMetal1
pins. Each of these pins is joined by vias to the other straps that cross it.

``make check-targets`` ran on a copy of T6's ``4_3_detail.odb`` with the grid
rebuilt the same way, and met every floorplan and scan target (14 items), as
on T6's own database. With ``PDN_TM1_OFFSET = 5.0``, whose straps overlap the
trunks, ``pdngen`` dropped the trunks and the script stopped with
``flow: 0 TopMetal1 trunks for VDD, expected 2``.

Not checked
-----------

No placement, routing, DRC or LVS ran with the new grid. The figures come from
T6's placement and routing, with the grid rebuilt on top of them. These
risks remain for the next full run:

- TopMetal2 covers 64% of the die, below the kit's global maximum of 70%
  (TM2.d). 16 um straps leave 9 um between the nets, above the 5 um that
  TM2.bR asks for between wide lines.
- The trunks are 13 um wide with 2 um gaps (TM1.b asks for 1.64 um), below the
  35 um above which the kit's slit rule (Slt.i) applies. TopMetal1 still
  covers far less than the global minimum of 25% (TM1.c), as in T6, and
  needs fill at the chip.
- Placement and routing will see three fewer TopMetal1 straps with their
  via stacks in the west strip (one VDD, two VSS), which frees Metal2 to
  Metal5 tracks under the trunks. Cells placed there draw their current
  over up to 42 um of rail.
