# Bad design for the bench's check of the entry to Active: pl_state_sts turns
# Active only 1,024 cycles after the state does, after the partner has the
# answer to its LINKINIT. Apply to rtl/lphy_train.sv in a copy of the tree.
s/^      LT_ACTIVE: status_n = enter_n ? pl_state_sts : RDI_ACTIVE;$/      LT_ACTIVE: status_n = (enter_n || !entry_delay_q[10]) ? pl_state_sts : RDI_ACTIVE;/
/^  \/\/ Registered outputs$/i\
  logic [10:0] entry_delay_q;\
  always_ff @(posedge clk) begin\
    if (!rst_n || state_q != LT_ACTIVE) entry_delay_q <= '0;\
    else if (!entry_delay_q[10]) entry_delay_q <= entry_delay_q + 11'd1;\
  end\

