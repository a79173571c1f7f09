s/hot_banks <= (BANK_N'(1) << si_ctx\[1:0\])/hot_banks <= (BANK_N'(1) >> si_ctx[1:0])/
