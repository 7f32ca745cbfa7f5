# clock-domain crossings and resets
