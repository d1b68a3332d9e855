.. ===========================================================================
.. tile_stage_slack.rst : weight pipeline slack by stage, from scripts/stage_slack.tcl
.. ===========================================================================

=======================================
Run: Weight Pipeline Slack by Stage
=======================================

The worst setup slack at the data inputs of each weight pipeline stage
of ``proj_tile`` is given in the following table, from
``6_final.odb`` at SS with the sign-off SDC (6_final.spef, propagated clock).

======== ========= ========== ============================================
Stage    Endpoints Slack (ps) Worst path starts at
======== ========= ========== ============================================
tof_s1          83      133.2 ``u_stepper.boundary_last``
tof_s2         114      114.2 ``u_weight.tof_s1_scale``
tof_s3          36      113.0 ``u_weight.tof_s2_carry``
tof_s4          90       85.1 ``u_weight.tof_s3_u``
tof_s5         108      140.8 ``u_weight.tof_s4_sum``
tof_s6          39      181.4 ``u_weight.tof_s5_rows``
tof_s7          89      184.9 ``u_weight.tof_s6_energy``
tof_s8         133       44.5 ``u_weight.tof_s7_weight``
tof_s9          64      137.3 ``u_weight.tof_s8_shift``
tof_s10         35      132.4 ``u_weight.tof_s9_fine``
======== ========= ========== ============================================

The spread between the stages is 140.4 ps, against at most 110 ps.
