# C0 layout: the ECO on the routed B0 database of the vector partition, its views, layout and figures
