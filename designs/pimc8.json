{
  "top": "pimc8",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_tables_pkg.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sram_sp.sv",
    "rtl/pimc_sram_tp.sv",
    "rtl/pimc_mbist.sv",
    "rtl/pimc_revision.sv",
    "rtl/pimc_tap.sv",
    "rtl/pimc_dl_port.sv",
    "rtl/pimc_config.sv",
    "rtl/pimc_basis_multiplier.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_fft_butterfly.sv",
    "rtl/pimc_fft_memory_stage.sv",
    "rtl/pimc_fft_register_stage.sv",
    "rtl/pimc_fft_twiddle.sv",
    "rtl/pimc_fft.sv",
    "rtl/pimc_weight.sv",
    "rtl/pimc_cancel.sv",
    "rtl/pimc_sequencer.sv",
    "rtl/pimc.sv",
    "rtl/pimc8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_fault_pkg.sv",
      "model/pimc_model_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lag",
      "+test=reset",
      "+test=stall",
      "+test=config",
      "+test=tap",
      "+test=transfer",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=mbist_fault",
      "+test=tap_update",
      "+test=tap_reset"
    ],
    "defines": {
      "PIMC8": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}