// raa_enc_lanes4: the encoder's files, then the four-lane wrapper
rtl/gf_add.sv
rtl/clk_gate.sv
rtl/sync2.sv
rtl/sram_64x256.sv
rtl/sram_256x256.sv
rtl/sram_256x32.sv
rtl/in_asm.sv
rtl/msg_bank.sv
rtl/idx_table.sv
rtl/acc1.sv
rtl/mid_bank.sv
rtl/acc2.sv
rtl/seq_ctrl.sv
rtl/apb_regs.sv
rtl/raa_enc.sv
rtl/raa_enc_lanes4.sv
