# Deliberate fault for scripts/unassigned_check.sh: the count unit declares four bank-arbiter requests that no
# process drives.
s/localparam int REQUEST_N   = 3 \* BANK_N + 2;/localparam int REQUEST_N   = 4 * BANK_N + 2;/
