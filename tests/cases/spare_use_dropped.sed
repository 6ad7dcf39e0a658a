# ECO 3's lane stage report without the spare flop that holds DROP_OFF
s/^spares used (19)$/spares used (18)/
/^    spare_g03_flop  /d
