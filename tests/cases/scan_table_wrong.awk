# Chain table with one chain a flop too long and another of the wrong polarity

$1 == 3 { $2 = $2 + 1 }
$1 == 12 { $3 = 1 - $3 }
{ print }
