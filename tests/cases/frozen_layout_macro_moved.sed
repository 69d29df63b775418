# One macro a row (270) up
/ u_ram_b /s/( 10000 10800 )/( 10000 11070 )/
