--timescale 1ns/1ps
rtl/rmu_pkg.sv
-y rtl
-y rtl/models
+libext+.sv
tb/rmu_tb_pkg.sv
tb/rmu_tb_axi.sv
tb/rmu_tb_link.sv
tb/rmu_tb_reg.sv
tb/rmu_tb_scoreboard.sv
tb/rmu_tb.sv
