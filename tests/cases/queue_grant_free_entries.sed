s/grant_waits <= !queue_empty;/grant_waits <= 1'b0;/
s/credit_count <= queue_empty ? free_entries : '0;/credit_count <= free_entries;/
