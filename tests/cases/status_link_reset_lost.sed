# ----------------------------------------------------------------------------
# status_link_reset_lost.sed : STATUS.link_reset never set
# ----------------------------------------------------------------------------
# Applied to rtl/cgw_core_regs.sv. The set term of STATUS bit 0 is tied
# low, so a link reset leaves no trace in STATUS.

s/^\(  assign status_set\[0\] *= *\).*;$/\11'b0;/
