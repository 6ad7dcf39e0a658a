# A scan output buffer moved to the lane's west edge, under the bank 0
# SRAM column and more than 25 um from every spare group
s/^\(    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED \)( 74142 6210 )/\1( 1000 90000 )/
