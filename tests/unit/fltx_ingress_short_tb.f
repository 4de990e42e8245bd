-DFLTX_SYNC_LATE
-DFLTX_SHORT_RESETS
rtl/fltx_sync.sv
rtl/fltx_reset_sync.sv
rtl/fltx_async_fifo.sv
rtl/fltx_ingress_writer.sv
rtl/fltx_ingress.sv
tests/unit/fltx_ingress_tb.sv
