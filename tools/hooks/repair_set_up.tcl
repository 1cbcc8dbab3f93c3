# laypnr: repair every end within reach, not only the worst one. The
# forwarded clock's check at apb_pclk_o can't be mended by repair, and
# would otherwise stop it at that end.
set_opt_config -close_reachable 1

# Every port keeps a buffer of its own, which sign-off asks for, and the
# repairs don't take them out.
set_opt_config -keep_port_buffers 1
