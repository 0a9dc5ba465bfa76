# expect: pins of rand_data out of the lane-interleaved order
/^ *- rand_data\[1\] + NET/,/;$/ s/FIXED ( [0-9]* /FIXED ( 2000 /
