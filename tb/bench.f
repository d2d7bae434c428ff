tb/counter_model.sv
tb/sample_driver.sv
tb/dram_model.sv
tb/apb_master.sv
tb/port_checker.sv
tb/counter_engine_tb.sv
