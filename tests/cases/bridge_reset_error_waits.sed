s/assign abandon = fabric_valid & fabric_settled & !alive_seen & !request;/assign abandon = fabric_valid \& fabric_settled \& !alive_seen \& !request \& !acknowledge_seen;/
