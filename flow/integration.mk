# Measurements of the routed block for the integration notes, included by the
# Makefile
