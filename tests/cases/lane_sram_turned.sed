# Turns the south SRAM of bank 1 upside down (MX), which the floorplan
# check must refuse.
s/^\(    - g_bank\\\[1\\\]\.u_bank\.g_sram\\\[0\\\]\.u_sram\.u_macro fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
