rtl/mfe_pkg.sv
rtl/mfe.sv
rtl/mfe_bank_arbiter.sv
rtl/mfe_bank_xbar.sv
rtl/mfe_buffer_manager.sv
rtl/mfe_buffer_manager_admission.sv
rtl/mfe_buffer_manager_arbiter.sv
rtl/mfe_buffer_manager_free_map.sv
rtl/mfe_buffer_manager_queues.sv
rtl/mfe_clock_gate.sv
rtl/mfe_egress.sv
rtl/mfe_egress_skid.sv
rtl/mfe_ingress.sv
rtl/mfe_ingress_fifo.sv
rtl/mfe_lookup.sv
rtl/mfe_read_stream.sv
rtl/mfe_reg_port.sv
rtl/mfe_reset.sv
rtl/mfe_seq_remap.sv
rtl/mfe_sram_256x32.sv
rtl/mfe_sram_256x64.sv
rtl/mfe_sram_64x28.sv
rtl/mfe_write_stream.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeram_256x64.sv
tb/mfe_model.sv
tb/mfe_stimulus.sv
tb/mfe_tb.sv
