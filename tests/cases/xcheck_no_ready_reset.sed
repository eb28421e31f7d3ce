# Deliberate fault for the four-state check: cmd_ready keeps its power-up value
s/cmd_ready <= 1'b0;/cmd_ready <= cmd_ready;/
s/cmd_ready <= logic_rst_n \&\& !walk_held_next;/cmd_ready <= cmd_ready \&\& !walk_held_next;/
