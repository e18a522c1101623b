s/4'hA: read_value = {queue_valid, domain_en};/4'hA: read_value = {16'd0, domain_en};/
