Runs
====

Each row is one flow run at the slow corner (1.08 V, 125 C) with
THREADS=4, ideal clocks, 5% OCV and the clock uncertainty. Slack comes from the
placement parasitics of the platform's wire RC. Hold, overflow and DRC belong
to later stages and are not measured yet. The commit is the one whose files
produced the run.

=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========
run      level             stage reached    WNS (ns)  TNS (ns)   hold    overflow  DRC    cell area   commit
=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========
P1       khojak_lane_pair  global place     -0.797    -10.3      n/a     n/a       n/a    381,664     10e99df
P2       khojak_lane_pair  detail place     -0.201    -1.77      n/a     n/a       n/a    393,571     10e99df
T1       khojak_phy        detail place     -5.093    -2,653.6   n/a     n/a       n/a    472,571     10e99df
T2       khojak_phy        detail place     +0.122    0          n/a     n/a       n/a    526,735     472526a
T3       khojak_phy        detail place     +0.014    0          n/a     n/a       n/a    531,235     d6f8d9e
=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========

Cell area is in um2 and leaves out the macros. The records:

- ``first_synthesis.rst``: cell and flop counts of both levels against the plan.
- ``partition_placement.rst``: P1 and P2.
- ``top_placement.rst``: T1, T2 and T3.

The pictures ``khojak_lane_pair_placed.png`` and ``khojak_phy_placed.png``
come from ``make image`` on P2 and T3.
