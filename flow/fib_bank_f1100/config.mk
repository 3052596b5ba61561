export DESIGN_NAME = fib_bank
# the 1.1 GHz grade works in folders of its own name
export DESIGN_NICKNAME = fib_bank_f1100
export PLATFORM = asap7

# the grade's RTL: rtl/ with the revision B and grade patches applied (mk/f1100.mk)
export VERILOG_FILES = $(sort $(wildcard build/f1100/rtl/*.sv)) $(EXTRA_RTL)
export SDC_FILE = flow/fib_bank_f1100/fib_bank_f1100.sdc

# the package's unpacked array parameters need the slang front end
export SYNTH_HDL_FRONTEND = slang

# synthesis maps at the slow corner, because the platform defaults to the fast one
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909

# LVT first gives the flops and clock buffers; RVT and SLVT are left to the mapper
export ASAP7_USE_VT = LVT RVT SLVT

# adders are left to the ABC speed script: the stock map builds them from FAx1 and HAxp5,
# which are slow at 1 GHz, and -noabc skips the generic mapping pass before it
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the platform assigns DONT_USE_CELLS after this file is read, so override keeps DFFHQx4 barred.
# DFFHQx4 has no scan twin, and the scan stage swaps every DFFHQN for an SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# flat netlist, since the bank has one level of logic around its SRAMs
export SYNTH_HIERARCHICAL = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
