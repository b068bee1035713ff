# AES STATE CLOCK
# The AES state registers take their gated clock 0.39 ns before the register tree's
# registers that feed them (ab02 at the slow corner: 1.929 against 2.319 ns), and the paths
# from the sequencer into the state miss setup by up to 0.374 ns. Their own paths out leave
# at least 0.467 ns on ab02's extraction, and hold into them at least 0.149 ns, so three
# buffers ahead of the state's clock gate take the state clock about 0.3 ns later at the
# slow corner. The round's hold repair covers the paths into the state that this shortens.
foreach index {0 1 2} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_aes.u_state_gate.u_cell/CLK] \
        -buffer_name aes_state_clock_delay_$index -net_name aes_state_clock_delay_net_$index
}
