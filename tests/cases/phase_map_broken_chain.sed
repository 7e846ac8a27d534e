# Phase map case: the scan input of the first scan flop of the partition left unconnected
0,/\.SCD(/s/\.SCD(/.SCD_OPEN(/
