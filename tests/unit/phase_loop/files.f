rtl/fde_pkg.sv
rtl/sincos_rom.sv
rtl/descriptor_fifo.sv
rtl/pl_nco.sv
rtl/pl_derotator.sv
rtl/pl_slicer.sv
rtl/pl_detector.sv
rtl/pl_loop_filter.sv
rtl/pl_gain.sv
rtl/pl_profile.sv
rtl/fde_pl.sv
tests/unit/phase_loop/tb_pl.sv
