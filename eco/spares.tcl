# Revision 1.1 through spare gates of release 1.0's final database. Each term ORs (x & y)
# into a net that is 0 whenever it is needed, and the gate drives the old net.

# H2[31:29] = CONTROL.uplink_count while the packer accepts a packet. Synthesis built the
# header word twice, once for the CRC's registered input (u_crc.held[93..95]) and once in
# the write data of the packet buffer's bank 2, which takes H2 at the start, so each bit
# needs two terms. Each old net comes from a gate with accept on one input that forces it
# to 0, so a spare multiplexer on accept serves as well as an AND-OR gate and the nearer is
# taken. The terms go in the order of their released slack, least first.
# accept runs through a chain of small buffers that is already close to its load limit, so
# the terms take it from a spare buffer beside its driver, and the new branches, several
# hundred um long, load only that buffer. The voted uplink_count bits come from voters about
# 1 mm from the terms. Every net a term joins is routed again whole, and the long new wire
# broke the Metal4 antenna ratio (200.4 to 208.9 against 200) at a small gate of such a net
# in every routed trial that took the bits through buffers or directly. Diodes would be new
# cells, so each bit is taken through a spare multiplexer wired as a buffer beside the terms:
# the long wire then ends on its S and A1 inputs, three times a buffer's gate area.
set accept [copy _089527_/Y]
set count0 [copy _091092_/X {1750 1000} mux]
set count1 [copy _008922_ {1750 1000} mux]
set count2 [copy _008940_ {1750 1000} mux]
select _151985_/Y $accept $count1
select _152896_/Y $accept $count2
select _152017_/Y $accept $count0
select _093839_/Y $accept $count0
select _093615_/Y $accept $count2
select _093747_/Y $accept $count1

# ID[0] = 1: the next value of cfg_rdata[0] gains the decode of a read of address 0 in the
# DECODE state, as two existing nets of the register port's read multiplexer
term _139194_/Y _138799_/Y _080534_/Y
