# arr_valid's late input delay 20 ps more than the hand-off SDC gives
/ -max .*\[get_ports {arr_valid}\]$/s/^set_input_delay 450\.000000 /set_input_delay 470.000000 /
