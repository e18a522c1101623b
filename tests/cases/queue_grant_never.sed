/else if (grant_waits)$/{n;s/credit_count <= queue_empty ? free_entries : '0;/credit_count <= '0;/}
