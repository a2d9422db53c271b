# The SEC-DED coders synthesized on their own (flow/coders.mk): a clock of
# the block's period, with no port, sets the delay target of the mapping.
create_clock -name clk -period 1000
