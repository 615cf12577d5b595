# Options that only the place-and-route tool takes, read by the layout scripts

# The tree builder spends skew on data paths unless it is bounded: 0.15 ns
# gave 43 failing endpoints after repair and 0.3 ns one (run 007)
set ::cts_tool_options {-max_skew 0.3}
