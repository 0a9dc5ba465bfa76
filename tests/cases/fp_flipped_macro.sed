# expect: macro u_coef_share0_bank0 is R0, wants MX
/^ *- u_coef_share0_bank0\.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 / s/ FS ;$/ N ;/
