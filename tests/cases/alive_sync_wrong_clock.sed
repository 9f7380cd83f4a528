# ----------------------------------------------------------------------------
# alive_sync_wrong_clock.sed : link-alive flag clocked by clk_link
# ----------------------------------------------------------------------------
# Applied to rtl/cgw.sv. The core domain's view of the link reset is
# sampled in the link domain, so it changes on clk_link edges.

/^  cgw_sync u_link_alive_sync (/,/^  );/s/(clk_core)/(clk_link)/
