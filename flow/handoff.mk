# Hand-off views and the production baseline, included by the Makefile
