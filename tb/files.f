tb/adc_driver.sv
tb/ring_master.sv
tb/axi_slave_memory.sv
tb/axi_protocol_checker.sv
tb/output_checker.sv
tb/demod_tb.sv
