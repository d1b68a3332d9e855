.. ===========================================================================
.. unit_slack_tile.rst : setup slack by unit and stage, from scripts/unit_slack.tcl
.. ===========================================================================

==================================
Run: Setup Slack by Unit and Stage
==================================

The worst setup slack at the data inputs of the registers of ``proj_tile``
is given by unit and stage in the following table. It was measured on
``6_final.odb`` at SS with the sign-off SDC, ``6_final.spef`` and a
propagated clock. Registers are assigned to rows by their names in the
netlist, with every index removed, from the patterns in the generator. A
path from an input port is counted at the register that it reaches, with the
port as its start.

================= ================ ========= ========== ====================================== =====================================
Unit              Stage            Endpoints Slack (ps) Worst path starts at                   Ends at
================= ================ ========= ========== ====================================== =====================================
proj_tile         input registers        217       53.1 ``evt_data``                           ``event_data``
tile_config       registers               64      390.0 ``reset_n``                            ``u_config.origin``
tile_event_buffer entries                260      289.0 ``u_scheduler.g_context[1].state``     ``u_event_buffer.read_select``
tile_scheduler    contexts               938      136.2 ``u_scheduler.ratio_pointer``          ``u_scheduler.g_context[1].state``
tile_setup        sequencer               45      102.8 ``u_scheduler.g_context[1].state``     ``u_setup.op_axis``
tile_multiplier   operands                80       47.7 ``u_setup.op_axis``                    ``u_setup.u_multiplier.multiplicand``
tile_multiplier   partial products       154      111.4 ``u_setup.u_multiplier.digit_nonzero`` ``u_setup.u_multiplier.partial_sum``
tile_multiplier   halves                  88      200.3 ``u_setup.u_multiplier.partial_carry`` ``u_setup.u_multiplier.low_carry``
tile_multiplier   product                 55      163.3 ``u_setup.u_multiplier.high_carry``    ``u_setup.u_multiplier.product``
tile_setup        result tags             24      522.2 ``reset_n``                            ``u_setup.tag_valid_1``
tile_setup        axis setup             349       35.4 ``u_setup.op_plane_axis``              ``u_setup.distance``
tile_setup        product scaling         56       68.9 ``u_setup.tag_4``                      ``u_setup.post_value``
tile_setup        first voxel             21      112.4 ``u_setup.post_negative``              ``u_setup.voxel_position``
tile_setup        line result            283      100.1 ``u_setup.post_value``                 ``u_setup.line_t_exit``
tile_setup        ratio job              134       90.5 ``u_setup.op_axis``                    ``u_setup.ratio_reciprocal``
tile_stepper      pass control            12       87.9 ``u_stepper.time_x``                   ``u_stepper.start_back``
tile_stepper      line state             232       87.2 ``u_stepper.time_z``                   ``u_stepper.time_x``
tile_stepper      boundary                45      123.3 ``u_stepper.time_x``                   ``u_stepper.boundary_last``
tile_weight       tof_s1                  83      124.2 ``u_stepper.exit_time``                ``u_weight.tof_s1_digits``
tile_weight       tof_s2                 114      111.6 ``u_weight.tof_s1_scale``              ``u_weight.tof_s2_sum``
tile_weight       tof_s3                  40      150.0 ``u_weight.tof_s2_carry``              ``u_weight.tof_s3_u``
tile_weight       tof_s4                  89      130.3 ``u_weight.tof_s3_inverse_index``      ``u_weight.tof_s4_sum``
tile_weight       tof_s5                 108      136.9 ``u_weight.tof_s4_carry``              ``u_weight.tof_s5_rows``
tile_weight       tof_s6                  37      141.4 ``u_weight.tof_s5_rows``               ``u_weight.tof_s6_energy``
tile_weight       tof_s7                 104      167.8 ``u_weight.tof_s6_energy``             ``u_weight.tof_s7_digits``
tile_weight       tof_s8                 133      126.1 ``u_weight.tof_s7_digits``             ``u_weight.tof_s8_sum``
tile_weight       tof_s9                  77      148.8 ``u_weight.tof_s8_carry``              ``u_weight.tof_s9_shifted``
tile_weight       tof_s10                 35      152.3 ``u_weight.tof_s9_odd``                ``u_weight.tof_s10_data``
tile_request_port FIFO                   656      131.7 ``u_request_port.read_pointer``        ``u_request_port.read_pointer``
tile_request_port credits                  8       77.4 ``u_request_port.read_pointer``        ``u_request_port.read_credit``
tile_request_port port registers          33      130.0 ``u_request_port.read_pointer``        ``u_request_port.req_data``
tile_forward_sum  fsum_s1                 65       68.5 ``return_weight``                      ``u_forward_sum.fsum_s1_sum``
tile_forward_sum  accumulators            96      121.9 ``u_forward_sum.fsum_s1_tag``          ``u_forward_sum.sum_odd``
proj_tile         output registers         2      284.2 ``u_scheduler.g_context[1].state``     ``evt_credit``
================= ================ ========= ========== ====================================== =====================================

The weight pipeline stages lie within 56.2 ps of each other, from tof_s2 at
111.6 ps to tof_s7 at 167.8 ps.

The other timed endpoints are given in the following table. Paths to output
ports are reported here and in no row.

================== ===== ========== ============================ ======================
Endpoints          Count Slack (ps) Worst path starts at         Ends at
================== ===== ========== ============================ ======================
output ports          35      144.3 ``u_request_port.req_write`` ``req_write``
clock-gate enables    30      102.9 ``u_stepper.state``          ``u_clock_gate.u_icg``
================== ===== ========== ============================ ======================

The rows hold 4,739 registers, and 4,737 of their data inputs are timed.
These registers have no timed data input: ``u_forward_sum.fsum_s1_carry``
(1) and ``u_forward_sum.fsum_s1_sum`` (1). The 4,739 scan inputs and 6 scan
outputs are left out, since they time shift paths.
