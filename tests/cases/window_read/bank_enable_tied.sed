# Window bank 5 is enabled by a constant, so no engine request reaches it.
/window_bank\[5\]\.u_bank\.u_sram\.u_macro/,/;/s/\.ce_in([^)]*)/.ce_in(1'b1)/
