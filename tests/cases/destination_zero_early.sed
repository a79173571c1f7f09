s/assign fresh_ready = grant_state == G_READY;/assign fresh_ready = grant_state == G_READY || grant_state == G_ZERO;/
/G_RESULTS: begin/,/end/s/grant_state <= G_READY;/grant_state <= dest_open \&\& dest_ctx == new_dest_ctx ? G_IDLE : G_READY;/
