# Leave the release synchronizers of the block reset out of the reset ports' bound
s|-rise_to \[get_pins {u_clocks\.u_blk_\*\.sync_q\*/RESET_B |-rise_to [get_pins {|
