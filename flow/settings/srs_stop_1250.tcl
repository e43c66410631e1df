# every stage
# the grade builds both changes of the respin from logic, so no net is held for a metal change
dict set ::settings kept_nets {}

# synthesis
# LVT first, so that the flops and clock buffers come in LVT
dict set ::settings synth_flavours {L R}
