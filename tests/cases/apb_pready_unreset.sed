# ----------------------------------------------------------------------------
# apb_pready_unreset.sed : apb_pready without its reset value
# ----------------------------------------------------------------------------
# Applied to rtl/cgw_apb_regs.sv. apb_pready keeps its power-up X until the
# APB reset synchronizer releases.

/^      apb_pready  <= 1'b0;$/d
