# Check tally


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    # Print one verdict and count it
    def verdict(self, ok, text):
        print(f"{self.name}: {'pass' if ok else 'FAIL'} {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    # Print the closing line and give the exit status
    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0
