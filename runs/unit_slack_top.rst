.. ===========================================================================
.. unit_slack_top.rst : setup slack by unit and stage, from scripts/unit_slack.tcl
.. ===========================================================================

==================================
Run: Setup Slack by Unit and Stage
==================================

The worst setup slack at the data inputs of the registers of
``proj_cluster`` is given by unit and stage in the following table. It was
measured on ``6_final.odb`` at SS with the sign-off SDC, ``6_final.spef``
and a propagated clock. Registers are assigned to rows by their names in the
netlist, with every index removed, from the patterns in the generator. A
path from an input port is counted at the register that it reaches, with the
port as its start.

=================== ================== ========= ========== ========================================================= ==========================================================
Unit                Stage              Endpoints Slack (ps) Worst path starts at                                      Ends at
=================== ================== ========= ========== ========================================================= ==========================================================
cluster_reset       tree                      46       82.4 ``rst_n``                                                 ``u_reset.retime``
cluster_stream_in   input port               145       33.1 ``s_axis_tvalid``                                         ``u_stream_in.mode``
cluster_control     decode and barrier        62      243.9 ``u_dispatch.credit``                                     ``u_control.barrier_terms``
cluster_dispatch    dispatch                  60      230.2 ``u_dispatch.credit``                                     ``u_dispatch.tile_evt_valid``
cluster_delivery    event delivery           366      314.1 ``u_stream_in.beat_data``                                 ``u_north_delivery.evt_data``
cluster_load        load                     141      136.2 ``u_control.state``                                       ``u_load.last_issued``
cluster_clear       clear                     30      282.1 ``u_clear.gen_half[1].half_write``                        ``u_clear.gen_half[1].half_write``
cluster_ingress     port register            330      357.4 ``u_reset.gen_tile_leaf[1].leaf_n``                       ``gen_tile[1].u_ingress.arrival``
cluster_offer_queue storage                 5280      243.0 ``gen_tile[8].u_ingress.u_read_queue.late_valid``         ``gen_tile[8].u_ingress.u_read_queue.count``
cluster_offer_queue offer                    950      -69.8 ``gen_tile[8].u_ingress.u_read_queue.late_valid``         ``gen_tile[8].u_ingress.u_read_queue.offer``
cluster_offer_queue held                     630      491.1 ``u_reset.gen_tile_leaf[6].leaf_n``                       ``gen_tile[6].u_ingress.u_read_queue.held_valid``
cluster_offer_queue late                     480      112.0 ``gen_ratio[7].u_ratio_pair.odd_grant``                   ``gen_tile[6].u_ingress.u_update_queue.late_granted``
cluster_ingress     read weight delay        510      687.0 ``gen_tile[8].u_ingress.granted_info``                    ``gen_tile[8].u_ingress.pending_info``
cluster_ingress     credit return             20      391.2 ``gen_tile[9].u_ingress.u_read_queue.count``              ``gen_tile[9].u_ingress.tile_req_credit``
cluster_image_bank  grant                    320      271.4 ``gen_tile[9].u_ingress.u_read_queue.offer``              ``gen_bank[4].u_image_bank.grant``
cluster_image_bank  SRAM stage               272      139.5 ``u_control.state``                                       ``gen_bank[4].u_image_bank.sram_address``
cluster_image_bank  fetch                    112      583.8 ``u_reset.gen_image_leaf[8].leaf_n``                      ``gen_bank[8].u_image_bank.fetch_valid``
cluster_image_bank  word                    1136      589.2 ``u_reset.gen_image_leaf[8].leaf_n``                      ``gen_bank[8].u_image_bank.word_valid``
cluster_ratio_pair  grant                    384      115.2 ``gen_tile[0].u_ingress.u_update_queue.offer``            ``gen_ratio[6].u_ratio_pair.odd_credits``
cluster_ratio_bank  input queue             1408       -3.3 ``gen_tile[9].u_ingress.u_update_queue.offer_data``       ``gen_ratio[0].u_ratio_pair.u_even.gen_entry[2].entry``
cluster_ratio_bank  SRAM stage               496      243.6 ``u_unload.read_address``                                 ``gen_ratio[6].u_ratio_pair.u_odd.sram_address``
cluster_ratio_bank  fetch                    560      297.6 ``u_reset.gen_ratio_leaf[0].leaf_n``                      ``gen_ratio[0].u_ratio_pair.u_even.gen_lane[1].lane_read``
cluster_ratio_bank  add controls             480      334.3 ``u_reset.gen_ratio_leaf[6].leaf_n``                      ``gen_ratio[6].u_ratio_pair.u_odd.written_update``
cluster_ratio_bank  operand                  512      245.7 ``gen_ratio[4].u_ratio_pair.u_even.forward``              ``gen_ratio[4].u_ratio_pair.u_even.operand``
cluster_ratio_bank  word register           2048      175.4 ``gen_ratio[5].u_ratio_pair.u_odd.word_value``            ``gen_ratio[5].u_ratio_pair.u_odd.gen_lane[2].lane_word``
cluster_ratio_bank  unload select             16      146.7 ``u_unload.landed``                                       ``gen_ratio[0].u_ratio_pair.u_even.unload_select``
cluster_return_port port register            340      -46.6 ``gen_bank[1].u_image_bank.word_lane``                    ``gen_tile[6].u_return_port.ret_voxel``
cluster_outstanding count                     60      163.9 ``u_outstanding.written_seen``                            ``u_outstanding.writes``
cluster_unload      read issue                52       42.7 ``m_axis_tready``                                         ``u_unload.done``
cluster_unload      gather                   129       61.0 ``gen_ratio[0].u_ratio_pair.u_odd.gen_lane[1].lane_word`` ``u_unload.gathered``
cluster_unload      output                   272       20.1 ``m_axis_tready``                                         ``u_unload.skid_valid``
cluster_xbus        first                    288        8.0 ``xbus_in``                                               ``u_xbus.first``
cluster_xbus        second                   288      545.1 ``u_xbus.first``                                          ``u_xbus.bus_out``
=================== ================== ========= ========== ========================================================= ==========================================================

The other timed endpoints are given in the following table. Paths to output
ports are reported here and in no row.

================== ===== ========== ========================================================= ================================================
Endpoints          Count Slack (ps) Worst path starts at                                      Ends at
================== ===== ========== ========================================================= ================================================
output ports         419       80.3 ``u_xbus.bus_out``                                        ``xbus_out``
clock-gate enables   308      -21.8 ``u_control.state``                                       ``gen_bank[2].u_image_bank.u_gate.u_icg``
image SRAM inputs   1184      156.7 ``u_load.data``                                           ``gen_bank[15].u_image_bank.u_sram.u_ram``
ratio SRAM inputs   2208      389.5 ``gen_ratio[4].u_ratio_pair.u_odd.gen_lane[3].lane_word`` ``gen_ratio[4].u_ratio_pair.u_odd.u_sram.u_ram``
tile inputs         2160       58.8 ``u_north_delivery.evt_data``                             ``gen_tile[4].u_tile``
================== ===== ========== ========================================================= ================================================

The rows hold 18,223 registers, and 18,223 of their data inputs are timed.
The 18,283 scan inputs and 80 scan outputs are left out, since they time
shift paths.
