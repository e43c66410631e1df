# every stage
# the grade builds both changes of the respin from logic, so no net is held for a metal change
dict set ::settings kept_nets {}

# synthesis
# LVT first, so that the flops and clock buffers come in LVT
dict set ::settings synth_flavours {L R}

# clock tree
# SLVT buffers shorten the insertion delay, and with it the derates' share of the skew between
# launch and capture
dict set ::settings cts_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
dict set ::settings cts_root_buffer BUFx24_ASAP7_75t_SL

# global route
# repair on global routes leaves margin for what detailed routing adds
dict set ::settings groute_setup_margin 15
