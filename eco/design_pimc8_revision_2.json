{
  "top": "pimc8",
  "files": [
    "build/pimc8/metal_eco_2/src/rtl/pimc_pkg.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_tables_pkg.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_sync.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_reset_sync.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_clock_gate.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_sram_sp.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_sram_tp.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_mbist.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_revision.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_tap.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_dl_port.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_config.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_basis_multiplier.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_basis.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_fft_butterfly.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_fft_memory_stage.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_fft_register_stage.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_fft_twiddle.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_fft.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_weight.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_cancel.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc_sequencer.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc.sv",
    "build/pimc8/metal_eco_2/src/rtl/pimc8.sv"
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
      "build/pimc8/metal_eco_2/src/model/pimc_model_pkg.sv",
      "build/pimc8/metal_eco_2/src/tb/pimc_tb.sv"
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
  "model": "build/pimc8/metal_eco_2/src/model/pimc_model_pkg.sv",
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
