rtl/sce_clock_gate.sv
rtl/sce_bank_ram.sv
rtl/lane_config.sv
rtl/lane_ingress.sv
rtl/lane_desc_queue.sv
rtl/lane_arg_decoder.sv
rtl/lane_prefix_sum.sv
rtl/lane_span_queue.sv
rtl/lane_bank_scheduler.sv
rtl/lane_bank_array.sv
rtl/lane_byte_crossbar.sv
rtl/lane_packer.sv
rtl/lane_egress.sv
rtl/sce_lane.sv
