# Hand-off case: the fast model written with the slow corner's arcs, as a session with several corners does
s/^library (khojak_lane_pair_slow)/library (khojak_lane_pair_fast)/
s/nom_voltage *: 1.08;/nom_voltage : 1.32;/
