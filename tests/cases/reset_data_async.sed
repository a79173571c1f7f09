/^  dfe_reg_block u_reg_block/,/^  );/s/\.rst           (reg_rst_sync)/.rst           (reg_rst)/
/^  dfe_crossing u_crossing/,/^  );/s/\.reg_rst           (reg_rst_sync)/.reg_rst           (reg_rst)/
