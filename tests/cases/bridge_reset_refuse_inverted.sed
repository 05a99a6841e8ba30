s/assign refuse = !active & request_seen & !acknowledge;/assign refuse = !active \& request_seen \& acknowledge;/
