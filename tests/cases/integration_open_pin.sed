# Leave rate_ack of the second head unconnected
s/\.rate_ack(head1_rate_ack)/.rate_ack()/
