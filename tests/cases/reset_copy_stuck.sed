s/stage_copy <= stages\[1\];/stage_copy <= 1'b0;/
