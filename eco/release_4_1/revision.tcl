# REVISION REGISTER
# Release 4.1's change in gates, for the spare ECO. REVISION at 0xFF enters
# the read mux ahead of the read-result register, bits 7:0 only, since bits
# 31:8 read 0 and every other address keeps its value.
#
# A source is a register's pin {register NAME PIN}, another gate's output
# {gate NAME}, a level on the spare's own cluster tie {tie 0|1}, or the net
# that now reaches a register's pin {net NAME PIN}. An insert gate takes that
# net's place at the pin.

set revision_major 4
set revision_minor 1
set revision_value [expr {($revision_major << 4) | $revision_minor}]

# ADDRESS DECODE
# The address flops have only QN, so a NOR2 of two of them is the AND of
# their bits, and 0xFF needs no inverter.
set eco_gates {}
foreach {high low} {7 6 5 4 3 2 1 0} {
    lappend eco_gates [list decode_$high$low nor2 \
        [list a [list register u_config.addr_q\[$high\] QN] b [list register u_config.addr_q\[$low\] QN]]]
}
lappend eco_gates {decode_upper nand2 {a {gate decode_76} b {gate decode_54}}}
lappend eco_gates {decode_lower nand2 {a {gate decode_32} b {gate decode_10}}}
lappend eco_gates {decode nor2 {a {gate decode_upper} b {gate decode_lower}}}

# READ LOAD
# result_q has no clock gate: its D pin carries its own value back except
# while a read executes. The select therefore holds the read's load
# condition too, or a write to 0xFF would set the value's bits.
lappend eco_gates {write inv {a {register u_config.write_q QN}}}
lappend eco_gates {load nor2 {a {register u_config.execute_q QN} b {gate write}}}
lappend eco_gates {select_n nand2 {a {gate decode} b {gate load}}}

# The select reaches eight bits in four clusters, so it is driven by an
# inverter rather than a NOR2x1, which gave 200 ps of slew at SS.
lappend eco_gates {select inv {a {gate select_n}}}

# VALUE
# Each bit is ANDed with its own tie input and ORed into the read data, so a
# later metal change sets a bit by moving one pin between the tie nets.
for {set bit 0} {$bit < 8} {incr bit} {
    set level [expr {($revision_value >> $bit) & 1}]
    lappend eco_gates [list bit_$bit or_and \
        [list select {gate select} value [list tie $level] data [list net u_config.result_q\[$bit\] D]] \
        [list insert [list u_config.result_q\[$bit\] D]]]
}
