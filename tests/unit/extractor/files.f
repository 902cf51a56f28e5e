tests/unit/common/sdlclkp_model.sv
tb/sram_model.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_bank.sv
rtl/extract_hec.sv
rtl/extract_lanes.sv
rtl/extract_parser.sv
rtl/extract_buffer.sv
rtl/extract_sender.sv
rtl/extract_assembly.sv
rtl/extract_config.sv
rtl/minicell_extractor.sv
tests/unit/extractor/tb_minicell_extractor.sv
