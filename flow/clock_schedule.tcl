# Deliberate clock offsets
# An entry is a dict: level, clock, group (cells at that level), offset (ns
# after the balanced tree), from and to (cells of the paths it serves),
# reason. For example:
#   {level client_pair clock tx_clk group {*.u_enc_8b10b.disparity_reg} offset 0.3
#    from {*.u_fcs_regen.*_reg} to {*.u_enc_8b10b.disparity_reg} reason {...}}
# None today: flat timing closes every SRAM port and one-cycle loop on the balanced tree.
set clock_schedule {}
