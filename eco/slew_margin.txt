# Pins of the release 1.2 layout that take a spare buffer for slew margin, with the slew that the
# release 1.2 sign-off found there at SS (limit 160 ps). The buffer sits at the spare cluster nearest
# the pin's driver and takes the pin over.
eco_056871 C2 159 ps, driven over 66 um by u_receive_checker.g_page[2].xon[0]
