==============================
Early sign-off of the SDCs
==============================

``signoff run --early`` on the placed lane and packetizer failed in sdc::

    FAIL  sdc          10 of 20 items passed, 31 s
            fail derate/func: fakeram_256x64 -early -cell_check: the derate helps, by 10%
            fail input_delay/func: blk_credit, cfg_exp_fixed, cfg_exp_value[0] and 171 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.2823] ns as written at SS)
            fail driver/func: blk_credit, cfg_exp_fixed, cfg_exp_value[0] and 172 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

Diagnosis
=========

The SRAMs' hold checks had an early derate of 0.90, which shortens the
hold requirement instead of lengthening it. The partitions' locked limits
hold no port entries, since their budgets are the team's, so the
configurations gave sign-off nothing to hold the SDCs to.

Fix
===

The SRAMs' setup and hold checks both grow by 10% (55 ps of hold where the
view gives 50). signoff/vcp_lane.toml and vcp_packetizer.toml state the
budgets: 15% for the reset, 30% for the corridor ports, 500 ps for the
egress link, 25% for scan and for every port in shift, and the driver and
load of every port.

========================  ===============  ===============
Level                     Before           After
========================  ===============  ===============
vcp_lane                  SIGNOFF FAIL     SIGNOFF PARTIAL
vcp_packetizer            SIGNOFF FAIL     SIGNOFF PARTIAL
========================  ===============  ===============

The top's early run could not read its netlist, since its configuration
names no LEF for the partitions (ORD-2013). A trial configuration outside
the repository with the partitions' views passed every item but one: the
locked limits give ``fab_rst_n`` no budget in the functional mode.
