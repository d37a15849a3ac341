rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/apb_bridge.sv
rtl/register_file.sv
rtl/frame_tags.sv
rtl/pixel_input.sv
rtl/color_matrix.sv
rtl/luma_weight.sv
rtl/log2_shaper.sv
rtl/histogram.sv
rtl/lut_address.sv
rtl/lut_banks.sv
rtl/corner_crossbar.sv
rtl/tetra_interp.sv
rtl/tone_curve.sv
rtl/output_crossbar.sv
rtl/tone_engine.sv
