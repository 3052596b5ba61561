# Static IR drop of the stack: the top's grid with every partition's grid and cells in place,
# fed from the bumps, each level drawing its own sign-off workload power.
STACK_IR_OUT ?= build/stack_ir
STACK_IR_REVB_OUT ?= build/stack_ir_revb
STACK_IR_THREADS ?= 4
STACK_IR_FLAGS ?=

STACK_IR_KIT := --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --set-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  --bumps signoff/fib_top.bumps.toml --threads $(STACK_IR_THREADS) --openroad $(OPENROAD)

# stack_ir_args(bank level, top configuration)
stack_ir_args = --top-odb build/fib_top/final.odb --partition fib_bank=build/$(1)/final.odb \
  --partition fib_dispatch=build/fib_dispatch/final.odb --power top=build/signoff/$(2)/power/instances.tsv \
  --power fib_bank=build/signoff/$(1)/power/instances.tsv \
  --power fib_dispatch=build/signoff/fib_dispatch/power/instances.tsv

.PHONY: stack-ir stack-ir-revb

stack-ir:
	$(PYTHON) scripts/stack_ir.py $(call stack_ir_args,fib_bank,fib_top) $(STACK_IR_KIT) $(STACK_IR_FLAGS) --out $(STACK_IR_OUT)

# revision B: the base top's layout with the revision B bank
stack-ir-revb:
	$(PYTHON) scripts/stack_ir.py $(call stack_ir_args,fib_bank_revb,fib_top_revb) $(STACK_IR_KIT) $(STACK_IR_FLAGS) --out $(STACK_IR_REVB_OUT)
