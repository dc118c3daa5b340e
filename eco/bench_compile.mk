# ----------------------------------------------------------------------------
# bench_compile.mk  Optimization of the largest generated bench files
# ----------------------------------------------------------------------------

# Read after Verilator's makefile of the bench, in its object folder. A file
# over 8 MB is compiled at -O0 with the plain header, because gcc refuses the
# precompiled header of -O1 at -O0.
LARGE_SOURCES := $(shell find . -maxdepth 1 -name '$(VM_PREFIX)*.cpp' ! -name '*Slow.cpp' -size +8M -printf '%f\n')

$(LARGE_SOURCES:.cpp=.o): private override OPT_FAST = -O0
$(LARGE_SOURCES:.cpp=.o): private override VK_PCH_I_FAST = $(CFG_CXXFLAGS_PCH_I) $(VM_PREFIX)__pch.h
