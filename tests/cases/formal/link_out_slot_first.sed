s/ && (!access_waiting || !last_slot);$/;/
