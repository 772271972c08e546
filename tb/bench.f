model/rce_model.sv
tb/rce_tb_pkg.sv
tb/rce_ahb_master.sv
tb/rce_pixel_source.sv
tb/rce_pixel_sink.sv
tb/rce_scoreboard.sv
tb/jimenor_rce_tb.sv
