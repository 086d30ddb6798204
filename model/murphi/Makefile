# Murphi models of the record pipeline and the command protocol (rumur)
# make model from the project root; runs outside CI

BUILD ?= ../../build/murphi
THREADS ?= 4
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread
MODELS = record_pipeline command_protocol

.PHONY: all $(MODELS)
all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	timeout 1200 $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; tail -n 8 $(BUILD)/$*.log; exit $$status

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $<
	cc $(CFLAGS) -o $@ $(BUILD)/$*.c $(LDLIBS)
