{
  "top": "dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/handshake_sync.sv",
    "rtl/sine_rom.sv",
    "rtl/clock_reset.sv",
    "rtl/nco.sv",
    "rtl/complex_mixer.sv",
    "rtl/halfband_decimator.sv",
    "rtl/envelope.sv",
    "rtl/basis_engine.sv",
    "rtl/correction_sum.sv",
    "rtl/halfband_interpolator.sv",
    "rtl/correction_path.sv",
    "rtl/input_stage.sv",
    "rtl/sync_delay.sv",
    "rtl/phase_recombiner.sv",
    "rtl/delay_line.sv",
    "rtl/output_stage.sv",
    "rtl/axi_regs.sv",
    "rtl/control_regs.sv",
    "rtl/capture.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_f",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "aclk",
      "period_ns": 1.808449,
      "target_ns": 1.808449
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_reference.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=bypass",
      "+test=reset",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=tables",
      "+test=capture",
      "+test=saturation",
      "+test=offset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
