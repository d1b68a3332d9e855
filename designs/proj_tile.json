{
  "top": "proj_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tile_booth_encoder.v",
    "rtl/tile_booth_rows.v",
    "rtl/tile_carry_save.v",
    "rtl/tile_config.v",
    "rtl/tile_erf_rom.v",
    "rtl/tile_event_buffer.v",
    "rtl/tile_forward_sum.v",
    "rtl/tile_multiplier.v",
    "rtl/tile_request_port.v",
    "rtl/tile_scheduler.v",
    "rtl/tile_seed_rom.v",
    "rtl/tile_setup.v",
    "rtl/tile_stepper.v",
    "rtl/tile_weight.v",
    "rtl/proj_tile.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "proj_cluster_tb",
    "files": [
      "rtl/sram_image.v",
      "rtl/sram_ratio.v",
      "rtl/cluster_arbiter.v",
      "rtl/cluster_clear.v",
      "rtl/cluster_control.v",
      "rtl/cluster_dispatch.v",
      "rtl/cluster_image_bank.v",
      "rtl/cluster_offer_queue.v",
      "rtl/cluster_ingress.v",
      "rtl/cluster_load.v",
      "rtl/cluster_outstanding.v",
      "rtl/cluster_ratio_bank.v",
      "rtl/cluster_ratio_pair.v",
      "rtl/cluster_reset.v",
      "rtl/cluster_return_port.v",
      "rtl/cluster_stream_in.v",
      "rtl/cluster_unload.v",
      "rtl/cluster_xbus.v",
      "rtl/proj_cluster.v",
      "tb/proj_cluster_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=edges",
      "+test=entry_voxel",
      "+test=load_unload",
      "+test=backpressure",
      "+test=reset_mid",
      "+test=reset_long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/siddon.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/proj_tile/config.mk",
    "sdc": ["constraints/proj_tile.func.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
