import json
import sys

report = sys.argv[1]
allowed = sys.argv[2:]
try:
    verdict = json.load(open(report))["verdict"]
except (OSError, ValueError, KeyError) as error:
    print(f"no verdict in {report}: {error}")
    sys.exit(1)
print(f"verdict {verdict}")
sys.exit(0 if verdict in allowed else 1)
