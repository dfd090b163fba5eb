# A staging credit of 65 entries lets a logged write push into a full queue.
s/staging_demand < 8'd64/staging_demand < 8'd65/
