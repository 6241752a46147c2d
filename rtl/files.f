rtl/pimc_pkg.sv
rtl/pimc_tables_pkg.sv
rtl/pimc_sync.sv
rtl/pimc_reset_sync.sv
rtl/pimc_clock_gate.sv
rtl/pimc_sram_sp.sv
rtl/pimc_sram_tp.sv
rtl/pimc_mbist.sv
rtl/pimc_revision.sv
rtl/pimc_tap.sv
rtl/pimc_dl_port.sv
rtl/pimc_config.sv
rtl/pimc_basis_multiplier.sv
rtl/pimc_basis.sv
rtl/pimc_fft_butterfly.sv
rtl/pimc_fft_memory_stage.sv
rtl/pimc_fft_register_stage.sv
rtl/pimc_fft_twiddle.sv
rtl/pimc_fft.sv
rtl/pimc_weight.sv
rtl/pimc_cancel.sv
rtl/pimc_sequencer.sv
rtl/pimc.sv
rtl/pimc8.sv
