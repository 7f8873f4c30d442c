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
# 1 mm from the terms. Every net a term joins is routed again whole, and in every routed
# trial a new wire of 500 um or more that ended on a small spare input or on a small gate
# of a rerouted net broke the Metal4 antenna ratio (200.4 to 212.6 against 200). Diodes
# would be new cells, so each term takes its count bit through the multiplexer of its own
# cluster wired as a buffer: the long wire ends on its S and A1 inputs, three times a
# buffer's gate area, and the term's input lies beside it.
set accept [copy _089527_/Y]
term_copied _151985_/Y $accept _008922_
term_copied _152896_/Y $accept _008940_
term_copied _152017_/Y $accept _091092_/X
term_copied _093839_/Y $accept _091092_/X
term_copied _093615_/Y $accept _008940_
term_copied _093747_/Y $accept _008922_

# ID[0] = 1: the next value of cfg_rdata[0] gains the decode of a read of address 0 in the
# DECODE state, as two existing nets of the register port's read multiplexer
term _139194_/Y _138799_/Y _080534_/Y
