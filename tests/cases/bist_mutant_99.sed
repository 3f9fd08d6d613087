s/wire timeout = (wait_count == 14'h3fff);/wire timeout = 1'b0;/
