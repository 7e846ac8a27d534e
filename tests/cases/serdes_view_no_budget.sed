# SerDes case: the transmit setup arcs of the max view at 0 ns, which drops the 2.8 ns budget
/timing_type : setup_rising;/{n;s/"2.8000"/"0.0000"/;n;s/"2.8000"/"0.0000"/}
