# The bench's own code comes out of Verilator as one C++ file of several MB,
# which takes minutes to optimize, so it is compiled without optimization.
# The design's files keep the simulator's default.
BENCH_OBJECTS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M))
$(BENCH_OBJECTS): private OPT_FAST = -O0
$(BENCH_OBJECTS): private VK_PCH_I_FAST =
