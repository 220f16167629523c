# the kit's thin and fractional cells, and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFF* DHL* DLL* FAx1* HAxp5*}
