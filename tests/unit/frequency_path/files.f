rtl/fde_pkg.sv
rtl/sincos_rom.sv
rtl/sram_256x34.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/eq_lane.sv
rtl/fde_eq.sv
rtl/wu_log2.sv
rtl/wu_reciprocal.sv
rtl/wu_bin.sv
rtl/fde_wu.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tests/unit/frequency_path/tb_frequency_path.sv
