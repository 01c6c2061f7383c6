# Model-check the Murphi models with rumur, outside CI
.PHONY: all

all:
	./run.sh
