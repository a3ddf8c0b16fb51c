{
  "top": "rpu",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/rpu_solve_ucode_pkg.sv",
    "rtl/rpu_clock_gate.sv",
    "rtl/rpu_sync_bit.sv",
    "rtl/rpu_reset_sync.sv",
    "rtl/rpu_sram_256x64.sv",
    "rtl/rpu_solve_ucode.sv",
    "rtl/rpu_recip_seed.sv",
    "rtl/rpu_warp_seed.sv",
    "rtl/rpu_moment_fifo.sv",
    "rtl/rpu_moment_acc.sv",
    "rtl/rpu_booth_mul.sv",
    "rtl/rpu_solve_pipe.sv",
    "rtl/rpu_solve_recip.sv",
    "rtl/rpu_solve_regfile.sv",
    "rtl/rpu_pose_port.sv",
    "rtl/rpu_solve_seq.sv",
    "rtl/rpu_solve.sv",
    "rtl/rpu_hbuf.sv",
    "rtl/rpu_footprint.sv",
    "rtl/rpu_fill_queue.sv",
    "rtl/rpu_axi_read.sv",
    "rtl/rpu_texel_cache.sv",
    "rtl/rpu_warp_mapper.sv",
    "rtl/rpu_warp_recip.sv",
    "rtl/rpu_warp_project.sv",
    "rtl/rpu_seam_blend.sv",
    "rtl/rpu_bilinear.sv",
    "rtl/rpu_pixel_port.sv",
    "rtl/rpu_warp.sv",
    "rtl/rpu_snapshot_cdc.sv",
    "rtl/rpu_status_cdc.sv",
    "rtl/rpu_config.sv",
    "rtl/rpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpu_tb",
    "files": [
      "tb/rpu_tb_ahb_master.sv",
      "tb/rpu_tb_axi_mem.sv",
      "tb/rpu_tb_depth_driver.sv",
      "tb/rpu_tb_pixel_checker.sv",
      "tb/rpu_tb_pose_driver.sv",
      "tb/rpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +cases=tests/cases/frames",
      "+test=holes",
      "+test=geometry",
      "+test=grid_limits",
      "+test=axi_err",
      "+test=pose_drop",
      "+test=core_reset",
      "+test=frame_count",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=config +cases=tests/cases/base_bits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
