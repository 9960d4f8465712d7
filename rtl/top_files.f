rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_async_fifo.sv
rtl/top_ingress_tracker.sv
rtl/top_parser.sv
rtl/top_dispatch.sv
rtl/top_merge.sv
rtl/sce_top.sv
