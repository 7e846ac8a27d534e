# Hand-off case: VDD of the abstract moved from its supply layer to Metal5
/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal[12] ;/LAYER Metal5 ;/
