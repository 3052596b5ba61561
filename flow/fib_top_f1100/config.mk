export DESIGN_NAME = fib_top
# the 1.1 GHz grade works in folders of its own name
export DESIGN_NICKNAME = fib_top_f1100
export PLATFORM = asap7

# The partitions are black boxes with their RTL's ports, so synthesis needs no view of them.
# The SRAM view is read because slang elaborates the SRAM wrapper, which only the bank uses.
# the grade's RTL: rtl/ with the revision B and grade patches applied (mk/f1100.mk)
export VERILOG_FILES = $(sort $(wildcard build/f1100/rtl/*.sv))
export SYNTH_BLACKBOXES = fib_bank fib_dispatch
export SYNTH_CANONICALIZE_TCL = flow/fib_top/black_boxes.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = flow/fib_top_f1100/fib_top_f1100.sdc

# the package's unpacked array parameters need the slang front end
export SYNTH_HDL_FRONTEND = slang

# synthesis maps at the slow corner, because the platform defaults to the fast one
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909

# LVT first gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin; the platform assigns DONT_USE_CELLS after this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export SYNTH_HIERARCHICAL = 0
