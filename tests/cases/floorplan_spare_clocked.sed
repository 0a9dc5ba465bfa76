# expect: scan flops lie on the chains
# An unused spare flop's clock pin moved from its tie net to core_clk
s/ ( spare_g00_flop0 CLK )//
s/^\(    - core_clk ( PIN core_clk )\)/\1 ( spare_g00_flop0 CLK )/
