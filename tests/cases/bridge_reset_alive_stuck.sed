s/fabric_settled & alive_seen & !acknowledge_seen;/fabric_settled \& 1'b1 \& !acknowledge_seen;/
s/fabric_settled & !alive_seen & !request;/fabric_settled \& 1'b0 \& !request;/
