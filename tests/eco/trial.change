# A trial with no intended function, for the metal-only ECO on a filled layout. It names only ports and
# registers, so that it reads on any layout built from the same RTL.

# evt_data[5] leaves the block inverted
invert port evt_data[5]

# sel_id loads ~(~sel_ctrl & sel_drop_count) in place of its own next state
spare trial_n inv near u_ahb_regs.sel_id$_DFF_PN0_/D
    A net u_ahb_regs.sel_ctrl

spare trial_sel nand2 near u_ahb_regs.sel_id$_DFF_PN0_/D
    A spare trial_n
    B net u_ahb_regs.sel_drop_count
    load u_ahb_regs.sel_id$_DFF_PN0_/D
